#!/usr/bin/env python3

import argparse
import re
import sys

# The fast view's clock-to-output must stay below this share of the slow
# view's. SS to FF at these voltages is about a factor of two.
FAST_SHARE = 0.8


def read_arcs(path):
    """Returns the smallest clock-to-output delay of each output pin, in the file's time unit."""
    text = open(path).read()
    arcs = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*output;(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        delays = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge;", timing.group(1)):
                continue
            for table in re.finditer(r"cell_(rise|fall)\([^)]*\)\s*\{\s*values\(\s*\"([^\"]+)\"", timing.group(1)):
                delays.append(float(table.group(2).split(",")[0]))
        if delays:
            arcs[name] = min(delays)
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Checks that each corner's timing view carries its own corner's delays.")
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()

    slow = read_arcs(args.slow)
    fast = read_arcs(args.fast)
    failures = []
    if not slow or not fast:
        failures.append(f"arcs: no clock-to-output arc read ({len(slow)} slow, {len(fast)} fast)")
    if set(slow) != set(fast):
        failures.append(f"pins: {sorted(set(slow) ^ set(fast))[:5]} in one view only")
    slower = [name for name in sorted(set(slow) & set(fast)) if fast[name] >= FAST_SHARE * slow[name]]
    if slower:
        failures.append(f"corner: {len(slower)} outputs not faster in the fast view, first {slower[0]} "
                        f"({fast[slower[0]]:g} against {slow[slower[0]]:g})")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    ratios = [fast[name] / slow[name] for name in slow]
    print(f"PASS corner: {len(slow)} outputs, fast clock-to-output {min(ratios):.2f} to {max(ratios):.2f} of slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
