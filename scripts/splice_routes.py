#!/usr/bin/env python3
"""Put the changed nets' new wiring from the scratch routing into the edited layout's DEF.

A new or rerouted net takes its whole entry from the scratch session. A net
that only gains pins keeps its entry and wiring, and its branch net's wires
are added to it. Every other net keeps its entry of the edited DEF, word for
word. Vias that the router defined in the scratch session are added to the
VIAS section.
"""

import argparse
import re
import sys


def sections(path):
    """The DEF's lines, its NETS entries by net name and its VIAS entries by via name."""
    with open(path) as handle:
        lines = handle.readlines()
    nets, vias = {}, {}
    where = None
    entry = []
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            where = "nets"
            continue
        if line.startswith("VIAS "):
            where = "vias"
            continue
        if line.startswith("END NETS") or line.startswith("END VIAS"):
            where = None
            continue
        if where:
            entry.append(number)
            if line.rstrip().endswith(";"):
                text = "".join(lines[i] for i in entry)
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    sys.exit(f"FAIL {path}:{entry[0] + 1}: entry not read")
                (nets if where == "nets" else vias)[match.group(1)] = (entry[0], entry[-1], text)
                entry = []
    return lines, nets, vias


def connections(text):
    head = re.split(r"\+\s+ROUTED", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF with the new connections and the old wiring")
    parser.add_argument("scratch", help="DEF of the scratch session, with the changed nets routed")
    parser.add_argument("--nets", required=True, help="the changed nets and their kind, one a line")
    parser.add_argument("--branches", required=True, help="the branch nets of nets that only gain pins")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kinds = {}
    with open(arguments.nets) as handle:
        for line in handle:
            if line.strip():
                name, kind = line.split()
                kinds[name] = kind
    branches = {}
    with open(arguments.branches) as handle:
        for line in handle:
            if line.strip():
                branch, net, _, _ = line.split()
                branches[net] = branch
    lines, nets, vias = sections(arguments.edited)
    _, scratch_nets, scratch_vias = sections(arguments.scratch)

    def key_of(name, table):
        key = name if name in table else name.replace("[", "\\[").replace("]", "\\]")
        if key not in table:
            sys.exit(f"FAIL net {name} is missing from a DEF")
        return key

    replace = {}
    for name, kind in kinds.items():
        key = key_of(name, nets)
        if kind == "gain":
            if name not in branches:
                sys.exit(f"FAIL net {name} gains pins but has no branch")
            branch = scratch_nets[key_of(branches[name], scratch_nets)][2]
            if "+ ROUTED" not in branch:
                sys.exit(f"FAIL the branch of {name} was not routed")
            wiring = "      NEW" + branch.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip() + "\n"
            old_text = nets[key][2].rstrip()
            if not old_text.endswith(";"):
                sys.exit(f"FAIL net {name}: entry not read")
            new_text = old_text[:-1].rstrip() + "\n" + wiring + "      ;\n"
            if "+ ROUTED" not in old_text:
                new_text = old_text[:-1].rstrip() + "\n      + ROUTED" + wiring[len("      NEW"):] + "      ;\n"
        else:
            new_text = scratch_nets[key_of(name, scratch_nets)][2]
            if connections(new_text) != connections(nets[key][2]):
                sys.exit(f"FAIL changed net {name} has other connections in the scratch session")
            if "+ ROUTED" not in new_text and len(connections(new_text)) > 1:
                sys.exit(f"FAIL changed net {name} was not routed")
        replace[nets[key][0]] = (nets[key][1], new_text)

    used = set()
    for _, (_, text) in replace.items():
        used.update(re.findall(r"\)\s+(\S+)\s*$", text, flags=re.M))
    added = [scratch_vias[v][2] for v in sorted(used) if v in scratch_vias and v not in vias]

    out = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if number in replace:
            last, text = replace[number]
            out.append(text)
            number = last + 1
            continue
        if line.startswith("VIAS ") and added:
            count = int(line.split()[1]) + len(added)
            out.append(f"VIAS {count} ;\n")
            number += 1
            continue
        if line.startswith("END VIAS") and added:
            out.extend(added)
        out.append(line)
        number += 1
    with open(arguments.output, "w") as handle:
        handle.writelines(out)
    print(f"spliced {len(replace)} nets, {len(added)} new vias")


if __name__ == "__main__":
    main()
