#!/usr/bin/env python3
"""Registers whose next state differs, from the equivalence checker's report."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        sys.exit("FAIL the patched synthesis equals the release: nothing to change")
    if verdict != "NOT-EQUIVALENT":
        sys.exit(f"FAIL verdict {verdict}: {report.get('why')}")

    registers = set()
    for point in report.get("diagnosis", {}).get("failing", []):
        golden, candidate = point.get("golden"), point.get("candidate")
        match = re.fullmatch(r"(.+):data", golden or "")
        if not match or golden != candidate:
            sys.exit(f"FAIL point not paired by name with a register's data: {point}")
        registers.add(match.group(1))
    if not registers:
        sys.exit("FAIL the report names no differing register")

    with open(arguments.output, "w") as handle:
        for name in sorted(registers):
            handle.write(name + "\n")
    print(f"{len(registers)} registers with other next-state logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
