#!/usr/bin/env python3

import argparse
import re
import sys

import gate_sim

CHAINS = 16
CHAIN_LINE = re.compile(r"^(\d+)\t(smp|fab)\t(\d+)\t(\S+)\t(\S+)$")
RESULT_LINE = re.compile(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$")
MIN_COMPARED = 200
SCAN_FLOP = re.compile(r"^\s*SDF\w+\s", re.M)


def read_chains(path):
    lengths = {}
    for number, line in enumerate(open(path), 1):
        match = CHAIN_LINE.match(line.rstrip("\n"))
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        chain = int(match.group(1))
        if chain in lengths:
            raise ValueError(f"{path}:{number}: chain {chain} listed twice")
        lengths[chain] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)} listed, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist and compares it at scan_out.")
    parser.add_argument("--chains", required=True, help="chain list: number, domain, length, first and last flop")
    parser.add_argument("--spares", help="spare-cell list of the layout, whose flops stand off the chains")
    gate_sim.add_arguments(parser)
    arguments = parser.parse_args()

    failures = []
    try:
        lengths = read_chains(arguments.chains)
        netlist, models = gate_sim.prepare(arguments)
    except (OSError, ValueError, gate_sim.SetupError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Every scan flop of the netlist must stand on a chain, but the spares'.
    text = open(netlist).read()
    scan_flops = len(SCAN_FLOP.findall(text))
    spares = []
    if arguments.spares:
        with open(arguments.spares) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                cells = dict(zip(header, line.rstrip("\n").split("\t")))["cells"].split(",")
                spares += [cell for cell in cells if cell.endswith("_flop")]
        missing = [name for name in spares if not re.search(rf"\bSDFH\w*\s+{re.escape(name)}\s*\(", text)]
        if missing or not spares:
            print(f"FAIL spares: {len(spares)} spare flops listed, {len(missing)} of them not a scan flop of the netlist")
            failures.append("spares")
    on_chains = sum(lengths.values())
    print(f"{'PASS' if scan_flops == on_chains + len(spares) else 'FAIL'} flops: {scan_flops} scan flops in the netlist, "
          f"{on_chains} on the chains, {len(spares)} spare flops off them")
    if scan_flops != on_chains + len(spares):
        failures.append("flops")

    # SIMULATION
    lengths_file = f"{arguments.work}/lengths.hex"
    with open(lengths_file, "w") as stream:
        stream.write("".join(f"{lengths[chain]:x}\n" for chain in range(CHAINS)))
    status, log = gate_sim.simulate(arguments, "scan_shift_tb", [models, *arguments.model, netlist, arguments.bench],
                                    [f"+lengths={lengths_file}"])
    if status != 0:
        failures.append(f"simulation: exit {status} (124 is the time limit), see {log}")

    # RESULTS
    seen = set()
    done = False
    for line in open(log):
        line = line.rstrip("\n")
        if line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN FAIL"):
            failures.append(f"bench: {line}")
        match = RESULT_LINE.match(line)
        if not match:
            continue
        chain, length, compared, mismatches, unknown, first = map(int, match.groups())
        seen.add(chain)
        ok = mismatches == 0 and unknown == 0 and compared >= MIN_COMPARED and length == lengths[chain]
        detail = f"{length} flops, {compared} bits compared, {mismatches} wrong, {unknown} unknown"
        if first >= 0:
            detail += f", first wrong after edge {first}"
        print(f"{'PASS' if ok else 'FAIL'} chain {chain}: {detail}")
        if not ok:
            failures.append(f"chain {chain}")
    if not done:
        failures.append(f"bench: no end of shift in {log}")
    missing = sorted(set(range(CHAINS)) - seen)
    if missing:
        failures.append(f"bench: no result for chains {missing}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failed" if failures else f"all {CHAINS} chains shift")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
