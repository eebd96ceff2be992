#!/usr/bin/env python3

import argparse
import csv
import sys
import tomllib

from pin_table import HEADER, names_of, picoseconds, read_signoff

PLACE_FIELDS = HEADER[1:8]


def read_table(path):
    """Returns {port: {column: value}} of a written pin table, comment lines skipped."""
    lines = [line for line in open(path) if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path}: header {rows[0] if rows else 'missing'}, not {HEADER}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            raise ValueError(f"{path}: row {number} has {len(row)} cells, {len(HEADER)} expected")
        if row[0] in table:
            raise ValueError(f"{path}: port {row[0]} listed twice")
        table[row[0]] = dict(zip(HEADER, row))
    return table


def clock_budgets(path):
    """Returns {clock port: budget text} as the pin table writes it from the configuration."""
    _, clocks = read_signoff(path)
    budgets = {}
    for entry in clocks:
        if "period_ns" in entry:
            for name in names_of(entry):
                budgets.setdefault(name, f"clock, {picoseconds(entry['period_ns'])} ps period")
    return budgets


def compare(base, grade, budgets):
    faults = []
    for port in sorted(set(base) - set(grade)):
        faults.append(f"FAIL {port}: in the base table only")
    for port in sorted(set(grade) - set(base)):
        faults.append(f"FAIL {port}: in the grade's table only")

    changed_clocks = []
    for port in sorted(set(base) & set(grade)):
        for field in PLACE_FIELDS:
            if base[port][field] != grade[port][field]:
                faults.append(f"FAIL {port}: {field} {grade[port][field]}, the base table gives {base[port][field]}")
        budget = grade[port]["Budget"]
        if not budget.startswith("clock,"):
            if budget != base[port]["Budget"]:
                faults.append(f"FAIL {port}: budget '{budget}', the base table gives '{base[port]['Budget']}'")
            continue
        if port not in budgets:
            faults.append(f"FAIL {port}: a clock row, but the configuration gives {port} no period")
        elif budget != budgets[port]:
            faults.append(f"FAIL {port}: budget '{budget}', the configuration gives '{budgets[port]}'")
        if budget != base[port]["Budget"]:
            changed_clocks.append(port)
    if not changed_clocks:
        faults.append("FAIL grade: every clock period equals the base table's")
    return faults, changed_clocks


def main():
    parser = argparse.ArgumentParser(description="Holds a speed grade's pin table to the base release's.")
    parser.add_argument("table", help="the grade's pin table")
    parser.add_argument("--base", required=True, help="pin table of the release that the grade is laid out from")
    parser.add_argument("--signoff", required=True, help="the grade's sign-off configuration, read with its includes")
    arguments = parser.parse_args()

    try:
        base = read_table(arguments.base)
        grade = read_table(arguments.table)
        budgets = clock_budgets(arguments.signoff)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1

    faults, changed = compare(base, grade, budgets)
    if faults:
        print("\n".join(faults))
        print(f"{len(faults)} differences from {arguments.base}")
        return 1
    print(f"{len(grade)} ports as in {arguments.base}, period of {', '.join(changed)} from {arguments.signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
