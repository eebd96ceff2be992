#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

import cell_models
import gate_sim

UNKNOWN_LINE = re.compile(r"^UNKNOWN (\w+) (\d+) samples, first at (\d+) ps$")
END_LINE = re.compile(r"^END (.*) at (\d+) ps, (\d+) clk_fab edges, (\d+) words out$")
ERROR_LINE = re.compile(r"^ERROR: (\S+?):\d+: (.*)$")
ERROR_PLACE = re.compile(r"^\s*Time: (\d+)\s+Scope: (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Runs the RTL in four states and reports control outputs that are unknown after reset.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells that the RTL instantiates")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs a bench: TOP FILELIST SECONDS PLUSARGS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=120)
    parser.add_argument("--design", required=True, help="design description with the clock periods of the build")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    try:
        periods = gate_sim.clock_periods(arguments.design)
    except gate_sim.SetupError as error:
        print(f"FAIL input: {error}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    status = cell_models.main_with([*sum((["--liberty", path] for path in arguments.liberty), []),
                                    "--output", models, *arguments.rtl])
    if status != 0:
        print("FAIL models: no models of the cells in the RTL")
        return 1
    status, log = gate_sim.simulate(arguments, "unknown_outputs_tb",
                                    [models, *arguments.model, *arguments.rtl, arguments.bench],
                                    gate_sim.period_plusargs(periods))

    # RESULTS
    failures = gate_sim.period_failures(log, periods)
    ended = None
    errors = collections.OrderedDict()
    last_error = None
    for line in open(log):
        line = line.rstrip("\n")
        match = UNKNOWN_LINE.match(line)
        if match:
            name, count, first = match.group(1), int(match.group(2)), int(match.group(3))
            print(f"FAIL {name}: unknown in {count} clk_fab cycles after reset, first at {first} ps")
            failures.append(name)
        match = END_LINE.match(line)
        if match:
            ended = match
        match = ERROR_LINE.match(line)
        if match:
            last_error = f"{match.group(1)}: {match.group(2)}"
            continue
        match = ERROR_PLACE.match(line)
        if match and last_error:
            scope = re.sub(r"\[\d+\]", "[*]", match.group(2))
            key = (last_error, scope)
            errors.setdefault(key, []).append(int(match.group(1)))
            last_error = None
    for (message, scope), times in errors.items():
        print(f"FAIL error: {len(times)} times, at {min(times)} to {max(times)} ps, {scope}: {message}")
    if errors:
        failures.append("errors")
    if ended is None:
        failures.append(f"bench: no end in {log}")
    elif ended.group(1) != "done status seen":
        failures.append(f"bench: ended by {ended.group(1)} at {ended.group(2)} ps")
    else:
        print(f"PASS bench: done status after {ended.group(4)} words, {ended.group(3)} clk_fab edges")
    if status != 0 and not errors:
        failures.append(f"simulation: exit {status} (124 is the time limit), see {log}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failed" if failures else "no control output is unknown after reset")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
