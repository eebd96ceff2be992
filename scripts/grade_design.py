#!/usr/bin/env python3
"""Write a speed grade's design description: the release's, at the grade's clk_smp period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the release the grade is built from")
    parser.add_argument("--clock", default="clk_smp", help="the clock port whose period the grade sets")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="the grade's flow constraints")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"{arguments.source}: {len(clocks)} clocks on port {arguments.clock}, not one")
    period = round(arguments.period_ns, 6)
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    bench = design["bench"]
    for entry in bench["plusargs"]:
        if "+period_ns=" in entry:
            sys.exit(f"{arguments.source}: a bench run already names its period: {entry}")
    bench["plusargs"] = [f"{entry} +period_ns={period:.6f}" for entry in bench["plusargs"]]
    design["flow"]["sdc"] = [arguments.sdc]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
