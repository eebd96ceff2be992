#!/usr/bin/env python3
"""List the edits that give registers of the released layout the next-state logic of a new synthesis.

For each changed register the new synthesis's fan-in cone is walked back from
its data pin. A net whose values under random simulation equal those of a net
of the release's synthesis that the layout still holds is taken from the
layout; every other net gets a copy of its driving cell. The register's data
pin then moves to the new cone, and the layout flow removes the gates that
this leaves without loads. The equivalence check of the changed layout against
the new synthesis is the proof.
"""

import argparse
import re
import sys

from netlist_cones import Netlist, SEQUENTIAL, is_output, liberty_functions, simulate


def layout_nets(path):
    """Net names of a DEF's NETS section."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    if not names:
        sys.exit(f"FAIL {path}: no NETS section")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the new synthesized netlist")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--layout", required=True, help="the released layout's DEF")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    old, new = Netlist(arguments.old), Netlist(arguments.new)
    held = layout_nets(arguments.layout)
    functions = liberty_functions(arguments.liberty)
    old_signature, new_signature = simulate(old, functions), simulate(new, functions)
    with open(arguments.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    # Nets of the release by their values, where the layout still has them. A net
    # that shares its name with a cell carries the suffix _net there.
    known = {}
    for net in old.driver:
        if SEQUENTIAL.match(old.cells[old.driver[net][0]][0]):
            continue
        for name in (net, net + "_net"):
            if name in held:
                known.setdefault(old_signature(net), name)
    registers = {name: name for name in new.sequential()}

    cells, reused, moves = [], {}, []
    made = {}

    def resolve(net):
        if net in made:
            return made[net]
        if net in new.inputs:
            made[net] = net
            return net
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"FAIL {net} has no driver in the new netlist")
        cell, pin = source
        master, pins = new.cells[cell]
        if SEQUENTIAL.match(master):
            made[net] = f"@{cell}/{pin}"
            return made[net]
        signature = new_signature(net)
        if signature in known:
            made[net] = known[signature]
            reused[known[signature]] = net
            return made[net]
        index = len(cells)
        output = f"eco_net_{index}"
        made[net] = output
        connections = []
        for name, other in sorted(pins.items()):
            if name == pin:
                connections.append((name, output))
            elif is_output(master, name):
                sys.exit(f"FAIL {cell} drives a second output {name}")
            else:
                connections.append((name, None, other))
        cells.append([f"eco_cell_{index}", master, connections])
        return output

    for register in changed:
        if register not in registers:
            sys.exit(f"FAIL register {register} is not in the new netlist")
        master, pins = new.cells[registers[register]]
        data = [name for name in pins if not is_output(master, name) and name not in ("CLK",)]
        if data != ["D"]:
            sys.exit(f"FAIL register {register} has inputs {data}")
        moves.append((register, "D", resolve(pins["D"])))

    # Inputs of the copied cells, resolved once every output is named.
    for cell in cells:
        cell[2] = [entry if len(entry) == 2 else (entry[0], resolve(entry[2])) for entry in cell[2]]

    with open(arguments.output, "w") as handle:
        handle.write(f"# {len(changed)} registers, {len(cells)} new cells, {len(reused)} nets of the release reused\n")
        for name, master, connections in cells:
            handle.write(f"cell {name} {master}\n")
            for pin, net in connections:
                handle.write(f"pin {name} {pin} {net}\n")
        for register, pin, net in moves:
            handle.write(f"move {register} {pin} {net}\n")
    print(f"{len(changed)} registers, {len(cells)} new cells, {len(reused)} nets of the release reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
