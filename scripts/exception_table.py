#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_clock_groups", "set_disable_timing")
MODE_ORDER = ["func", "shift", "capture"]
TABLE_TITLE = "Timing exceptions"
COLUMNS = ["Modes", "Command", "Objects", "Reason"]
BOUND_COLUMN = re.compile(r"Bound at (\d+(?:\.\d+)?) GHz")
GRADE_CLOCK = "clk_smp"
OBJECT = re.compile(r"get_(cells|ports|pins|nets|clocks)\s+(?:\{([^}]*)\}|([^\s\]]+))")
KIND_WORDS = {"cells": "", "ports": "", "pins": "pin ", "nets": "net ", "clocks": "clock "}


# SDC

def tcl_words(text):
    """Splits one command into words, keeping bracketed and braced groups whole."""
    words, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def number(text):
    return f"{float(text):.4f}".rstrip("0").rstrip(".")


def summary(argument):
    """Names an object list compactly: bit indices that differ become '*', register suffixes go."""
    groups = {}
    for kind, braced, bare in OBJECT.findall(argument):
        for name in (braced or bare).split():
            name = name.split("$")[0]
            skeleton = re.sub(r"\[\d+\]", "[#]", name)
            groups.setdefault((kind, skeleton), []).append(re.findall(r"\[(\d+)\]", name))
    if not groups:
        raise ValueError(f"no object in '{argument[:60]}'")
    names = []
    for (kind, skeleton), indices in sorted(groups.items()):
        name = skeleton
        for position in range(skeleton.count("[#]")):
            values = {index[position] for index in indices}
            name = name.replace("[#]", f"[{values.pop() if len(values) == 1 else '*'}]", 1)
        names.append(KIND_WORDS[kind] + name)
    return ", ".join(names)


def read_exceptions(path):
    """Returns (command, objects, bound) for every exception of one written SDC."""
    text = open(path).read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        words = tcl_words(line)
        if not words or words[0] not in EXCEPTIONS:
            continue
        command = [words[0]]
        objects = []
        bound = ""
        k = 1
        while k < len(words):
            word = words[k]
            if word in ("-from", "-to", "-through", "-group"):
                objects.append(f"{word[1:]} {summary(words[k + 1])}")
                k += 2
                continue
            if word.startswith("-"):
                command.append(word)
            elif re.fullmatch(r"-?\d+(\.\d+)?", word) and not bound:
                bound = number(word)
            else:
                objects.append(summary(word))
            k += 1
        if words[0] == "set_max_delay" or words[0] == "set_min_delay":
            bound += " ps"
        elif words[0] == "set_case_analysis":
            bound = f"constant {bound}"
        elif words[0] == "set_multicycle_path":
            bound += " cycles"
        found.append((" ".join(command), " ".join(objects), bound))
    return found


def paired(exceptions):
    """Puts each hold-only false path on the row of the max delay with the same objects."""
    rows = [list(exception) for exception in exceptions]
    bounds = [row for row in rows if row[0].startswith("set_max_delay")]
    kept = []
    for row in rows:
        if row[0] == "set_false_path -hold":
            partner = next((bound for bound in bounds if bound[1] == row[1] and "," not in bound[0]), None)
            if partner is not None:
                partner[0] += ", set_false_path -hold"
                continue
        kept.append(row)
    return {tuple(row) for row in kept}


def constraint_rows(paths):
    per_mode = {}
    for path in paths:
        mode = os.path.splitext(os.path.basename(path))[0]
        per_mode[mode] = paired(read_exceptions(path))
    return per_mode


def merged(per_mode):
    """One row per exception, with every mode that has it."""
    modes_of = {}
    for mode, rows in per_mode.items():
        for row in rows:
            modes_of.setdefault(row, []).append(mode)
    order = lambda mode: MODE_ORDER.index(mode) if mode in MODE_ORDER else len(MODE_ORDER)
    table = [(", ".join(sorted(modes, key=order)), *row) for row, modes in modes_of.items()]
    return sorted(table, key=lambda row: (order(row[0].split(", ")[0]), row[1], row[2]))


# DOCUMENT

def plain(text):
    return " ".join(text.replace("``", "").split())


def read_document_table(path, frequency_ghz):
    """Returns the rows of the list-table whose title starts with the table title, with the bound
    of the column of the given clk_smp frequency."""
    lines = open(path).read().splitlines()
    start = next((k for k, line in enumerate(lines)
                  if re.match(rf"\.\. list-table:: {TABLE_TITLE}", line)), None)
    if start is None:
        raise ValueError(f"{path}: no list-table titled '{TABLE_TITLE} ...'")
    rows = []
    for line in lines[start + 1:]:
        if line and not line[0].isspace():
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    rows = [[plain(cell) for cell in row] for row in rows]
    header = rows[0] if rows else []
    bounds = [BOUND_COLUMN.fullmatch(name) for name in header[3:-1]]
    if header[:3] + header[-1:] != COLUMNS or not bounds or not all(bounds):
        raise ValueError(f"{path}: the table's header is {header or 'missing'}, not {COLUMNS[:3]}, "
                         f"one 'Bound at F GHz' for each grade and {COLUMNS[3]}")
    grades = [float(match.group(1)) for match in bounds]
    column = next((3 + k for k, grade in enumerate(grades) if abs(grade - frequency_ghz) < 0.001), None)
    if column is None:
        raise ValueError(f"{path}: no bound column for {GRADE_CLOCK} at {frequency_ghz:.3f} GHz, only {grades}")
    # A row of the wrong length stays as its cell count, for the comparison to report.
    table = [[*row[:3], row[column], row[-1]] if len(row) == len(header) else len(row) for row in rows[1:]]
    return table, len(header)


def grade_frequency(path):
    """Returns the clk_smp frequency in GHz that the sign-off configuration or a file it includes gives."""
    configuration = tomllib.load(open(path, "rb"))
    included = configuration.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        frequency = grade_frequency(name)
        if frequency is not None:
            return frequency
    for clock in configuration.get("timing", {}).get("clock", []):
        if GRADE_CLOCK in clock.get("name", []) and "period_ns" in clock:
            return 1.0 / clock["period_ns"]
    return None


def compare(document_rows, columns, per_mode):
    faults = []
    documented = {mode: set() for mode in per_mode}
    for index, row in enumerate(document_rows, 1):
        if isinstance(row, int):
            faults.append(f"FAIL row {index}: {row} cells, {columns} expected")
            continue
        modes, command, objects, bound, reason = row
        if not reason:
            faults.append(f"FAIL row {index}: no reason")
        for mode in modes.split(", "):
            if mode not in per_mode:
                faults.append(f"FAIL row {index}: mode '{mode}' has no constraints file")
            elif (command, objects, bound) in documented[mode]:
                faults.append(f"FAIL {mode}: listed twice: {command} | {objects} | {bound}")
            else:
                documented[mode].add((command, objects, bound))
    for mode, rows in per_mode.items():
        for command, objects, bound in sorted(rows - documented[mode]):
            faults.append(f"FAIL {mode}: constraints only: {command} | {objects} | {bound}")
        for command, objects, bound in sorted(documented[mode] - rows):
            faults.append(f"FAIL {mode}: document only: {command} | {objects} | {bound}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+", help="written constraints of a mode, named MODE.sdc")
    parser.add_argument("--doc", help="document whose table must list exactly these exceptions")
    parser.add_argument("--signoff", help="sign-off configuration of the build, whose clk_smp period picks the "
                                          "table's bound column")
    arguments = parser.parse_args()
    if arguments.doc and not arguments.signoff:
        parser.error("--doc needs --signoff")

    try:
        per_mode = constraint_rows(arguments.sdc)
        if arguments.doc:
            frequency = grade_frequency(arguments.signoff)
            if frequency is None:
                raise ValueError(f"{arguments.signoff}: no {GRADE_CLOCK} period in the configuration or its includes")
            document_rows, columns = read_document_table(arguments.doc, frequency)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1

    table = merged(per_mode)
    if not arguments.doc:
        for row in table:
            print(" | ".join(row))
        return 0

    faults = compare(document_rows, columns, per_mode)
    if faults:
        print("\n".join(faults))
        print(f"{len(faults)} differences between the table of {arguments.doc} at {frequency:.3f} GHz and the constraints")
        return 1
    print(f"{len(table)} rows over {', '.join(per_mode)} agree with {arguments.doc} at {frequency:.3f} GHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
