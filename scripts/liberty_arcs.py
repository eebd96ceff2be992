#!/usr/bin/env python3

import argparse
import bisect
import csv
import re
import sys

# Every arc is read at an index point of its table: zero slew at both
# ports for setup, hold and the clock tree, and the pin's own capacitance,
# the first load point, for clock-to-output.

# An arc is judged by the side on which it errs. An optimistic arc hides a
# miss from the chip's timing, so it may differ from the layout only by the
# view's rounding to 0.01 ps (the port timing table has 0.001 ps). A
# pessimistic arc costs the chip team margin, and may do so by at most 2% of
# the period of the arc's clock, which is how far the sign-off command lets
# a recorded slack move.
ROUNDING_PS = 0.01
PESSIMISM_SHARE = 0.02

# Sign of view minus layout that is pessimistic: setup, hold and the latest
# arrivals err unsafely when too small, the earliest when too large.
PESSIMISTIC_SIDE = {"setup": 1, "hold": 1, "late": 1, "tree_max": 1, "early": -1, "tree_min": -1}

# Minimum period and pulse width come from the registers' own checks, which
# the port timing table does not hold.
UNCOMPARED = ("min_pulse_width", "minimum_period")

TIMING_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path",
                "min_pulse_width", "minimum_period"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


# LIBERTY

class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []


TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(((?:"[^"]*"|[^;"])*)\)\s*;|(\}))')


def read_liberty(path, failures):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "", 0)
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = TOKEN.match(text, position)
        line = text.count("\n", 0, position) + 1
        if not match:
            failures.append(f"parse: {path} line {line}: {text[position:position + 60].strip()!r}")
            return root
        group, group_args, name, value, complex_name, complex_args, close = match.groups()
        if group:
            child = Group(group, group_args.strip().strip('"'), line)
            stack[-1].groups.append(child)
            stack.append(child)
        elif name:
            stack[-1].attributes[name] = value.strip('"')
        elif complex_name:
            stack[-1].complex[complex_name] = complex_args
        elif close:
            if len(stack) == 1:
                failures.append(f"parse: {path} line {line}: unbalanced brace")
                return root
            stack.pop()
        position = match.end()
    if len(stack) != 1:
        failures.append(f"parse: {path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.sub(r'["\s]', "", text).split(",") if value]


class Table:
    def __init__(self, group, templates):
        template = templates[group.args] if group.args != "scalar" else None
        self.variables = [template.attributes[f"variable_{k}"] for k in (1, 2)
                          if template and f"variable_{k}" in template.attributes]
        self.indices = [numbers(group.complex.get(f"index_{k}") or template.complex[f"index_{k}"])
                        for k in range(1, len(self.variables) + 1)]
        rows = re.findall(r'"([^"]*)"', group.complex["values"])
        self.values = [numbers(row) for row in rows]
        if len(self.variables) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        shape = [len(index) for index in self.indices]
        if self.variables and (len(self.values) != shape[0]
                               or (len(shape) > 1 and any(len(row) != shape[1] for row in self.values))):
            raise ValueError(f"table at line {group.line} does not fit its index")

    def at(self, **point):
        """Value at the given index variables, bilinear as a timer reads it, extrapolated past the ends."""
        if not self.variables:
            return self.values[0][0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            x = point[variable]
            k = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2) if len(index) > 1 else 0
            share = (x - index[k]) / (index[k + 1] - index[k]) if len(index) > 1 else 0.0
            weights.append((k, share))
        if len(weights) == 1:
            (k, share), = weights
            column = [row[0] for row in self.values]
            return column[k] + share * (column[k + 1] - column[k]) if len(column) > 1 else column[0]
        (i, a), (j, b) = weights
        rows = self.values
        low = rows[i][j] + b * (rows[i][j + 1] - rows[i][j])
        high = rows[i + 1][j] + b * (rows[i + 1][j + 1] - rows[i + 1][j])
        return low + a * (high - low)


def view_arcs(path, failures):
    """Returns {port: {"direction", "capacitance", "arcs": [(kind, clock, edge, Table)]}}."""
    root = read_liberty(path, failures)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        failures.append(f"parse: {path}: {len(libraries)} library groups")
        return {}
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != "1,fF":
        failures.append(f"parse: {path}: units are not ps and fF")
    templates = {group.args: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        failures.append(f"parse: {path}: {len(cells)} cells")
        return {}
    pins = [group for group in cells[0].groups if group.kind == "pin"]
    for bus in (group for group in cells[0].groups if group.kind == "bus"):
        pins += [group for group in bus.groups if group.kind == "pin"]
    ports = {}
    for pin in pins:
        entry = {"direction": pin.attributes.get("direction"), "capacitance": float(pin.attributes.get("capacitance", 0)),
                 "arcs": []}
        ports[pin.args] = entry
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in TIMING_TYPES:
                failures.append(f"{pin.args} arc: unknown timing type {kind} at line {timing.line}")
                continue
            if kind == "rising_edge":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            clock = timing.attributes.get("related_pin", pin.args)
            for table in timing.groups:
                if table.kind not in TABLES:
                    failures.append(f"{pin.args} arc: unknown group {table.kind} at line {table.line}")
                    continue
                if table.kind.endswith("transition"):
                    continue
                try:
                    entry["arcs"].append((kind, clock, table.kind.split("_")[0 if "constraint" in table.kind else 1],
                                          Table(table, templates)))
                except (KeyError, ValueError) as error:
                    failures.append(f"{pin.args} arc: unreadable table at line {table.line}: {error}")
    return ports


# LAYOUT TIMING

def layout_timing(path, failures):
    """Returns {(kind, port, clock, edge): value} and the set of ports without timing."""
    figures, untimed = {}, set()
    with open(path) as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != ["kind", "port", "clock", "edge", "value_ps", "object"]:
        failures.append(f"parse: {path}: not a port timing table")
        return figures, untimed
    for number, row in enumerate(rows[1:], 2):
        try:
            kind, port, clock, edge, value, _ = row
            if kind == "none":
                untimed.add(port)
            else:
                figures[(kind, port, clock, edge)] = float(value)
        except ValueError:
            failures.append(f"parse: {path} line {number}: {','.join(row)}")
    return figures, untimed


# FUNCTIONAL CONSTRAINTS
# A Liberty arc cannot hold a false path or a maximum delay, so the arcs of
# a port that an exception names are noted and not judged, and the chip
# times that port from the hand-off constraints. The port must still be in
# the view.

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")


def port_pattern(name):
    return re.compile(re.escape(name).replace(r"\*", ".*") + "$")


def read_constraints(path, failures):
    """Returns the clock periods and {port pattern: set of exception commands} of a flat SDC file."""
    periods, exceptions = {}, {}
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"parse: {path}: {error.strerror}")
        return periods, exceptions
    for command in text.replace("\\\n", " ").splitlines():
        words = command.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", command)
            period = re.search(r"-period\s+([0-9.]+)", command)
            if not name or not period:
                failures.append(f"parse: {path}: {command[:80]!r}")
                continue
            periods[name.group(1)] = float(period.group(1))
        elif words[0] in EXCEPTIONS:
            kind = " ".join(words[:2]) if len(words) > 1 and words[1] in ("-hold", "-setup") else words[0]
            for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", command):
                for name in group.strip("{}").split():
                    exceptions.setdefault(name, set()).add(kind)
    if not periods:
        failures.append(f"parse: {path}: no clock")
    return periods, exceptions


# COMPARISON

def compare(corner, ports, figures, untimed, constraints, failures, notes, worst, uncompared):
    periods, exceptions = constraints
    layout_ports = untimed | {key[1] for key in figures}
    excepted = {}
    for name, kinds in exceptions.items():
        matched = [port for port in ports.keys() | layout_ports if port_pattern(name).match(port)]
        if not matched:
            failures.append(f"{name} {corner}: named by an exception of the constraints, a port of neither the view "
                            f"nor the layout")
        for port in matched:
            excepted.setdefault(port, set()).update(kinds)
    for port in sorted(excepted.keys() - ports.keys()):
        failures.append(f"{port} {corner}: missing from the view, which must still list a port with an exception")

    seen = set()
    noted = {port: [] for port in excepted.keys() & ports.keys()}
    for port, entry in sorted(ports.items()):
        if not entry["arcs"]:
            if port not in untimed and port not in excepted:
                timed = sorted({key[0] for key in figures if key[1] == port})
                failures.append(f"{port} {corner}: no arc in the view, but the layout times {', '.join(timed)}")
            continue
        for kind, clock, edge, table in entry["arcs"]:
            if kind in UNCOMPARED:
                uncompared.add(f"{kind} of {port}")
                continue
            if kind in ("setup_rising", "hold_rising"):
                key = (kind.split("_")[0], port, clock, edge)
                expected = table.at(related_pin_transition=0.0, constrained_pin_transition=0.0)
            elif kind in ("early", "late"):
                key = (kind, port, clock, edge)
                load = table.indices[table.variables.index("total_output_net_capacitance")][0]
                expected = table.at(input_net_transition=0.0, total_output_net_capacitance=load)
            else:
                key = ("tree_" + kind[:3], clock, clock, edge)
                expected = table.at(input_net_transition=0.0)
            arc = f"{key[0]} {edge} to {clock}"
            if port in excepted:
                layout = f"{expected - figures[key]:+.3f}" if key in figures else "view only"
                noted[port].append(f"{arc} {layout}")
                seen.add(key)
                continue
            if key not in figures:
                failures.append(f"{port} {corner}: {arc} in the view, not timed in the layout")
                continue
            if clock not in periods:
                failures.append(f"{port} {corner}: {arc}, a clock without a period in the constraints")
                continue
            seen.add(key)
            pessimism = PESSIMISTIC_SIDE[key[0]] * (expected - figures[key])
            bound = PESSIMISM_SHARE * periods[clock]
            record = worst.setdefault((corner, key[0]), {"pessimism": (0.0, ""), "optimism": (0.0, "")})
            if pessimism > record["pessimism"][0]:
                record["pessimism"] = (pessimism, port)
            if -pessimism > record["optimism"][0]:
                record["optimism"] = (-pessimism, port)
            figure = f"{expected:.2f} ps in the view and {figures[key]:.3f} ps in the layout"
            if -pessimism > ROUNDING_PS:
                failures.append(f"{port} {corner}: {arc} is optimistic by {-pessimism:.3f} ps, {figure}")
            elif pessimism > bound:
                failures.append(f"{port} {corner}: {arc} is pessimistic by {pessimism:.3f} ps, over the "
                                f"{bound:.1f} ps bound, {figure}")

    for port, arcs in sorted(noted.items()):
        arcs += [f"{key[0]} {key[3]} to {key[2]} layout only" for key in sorted(set(figures) - seen) if key[1] == port]
        seen |= {key for key in figures if key[1] == port}
        listed = "; ".join(arcs) if arcs else "none"
        notes.append(f"{port} {corner}: not judged, because the functional constraints hold "
                     f"{', '.join(sorted(excepted[port]))} on it and the view cannot carry that; "
                     f"arcs, view minus layout in ps: {listed}")
    for key in sorted(key for key in set(figures) - seen if key[1] not in excepted):
        failures.append(f"{key[1]} {corner}: {key[0]} {key[3]} to {key[2]} timed in the layout, no arc in the view")
    for port in sorted(untimed - set(ports) - set(excepted)):
        failures.append(f"{port} {corner}: a port of the layout that the view lacks")


def read_edits(path, failures):
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 3 and words[2] == "drop":
            edits.append((words[0], words[1], "drop", None, 0.0))
        elif len(words) == 5:
            try:
                edits.append((words[0], words[1], words[2], words[3], float(words[4])))
            except ValueError:
                failures.append(f"parse: {path} line {number}: {line.strip()}")
        else:
            failures.append(f"parse: {path} line {number}: {line.strip()}")
    return edits


def apply_edits(corner, ports, edits):
    for edit_corner, port, kind, edge, shift in edits:
        if edit_corner != corner or port not in ports:
            continue
        if kind == "drop":
            del ports[port]
            continue
        for arc in ports[port]["arcs"]:
            if arc[0].split("_")[0] == kind and arc[2] == edge:
                arc[3].values = [[value + shift for value in row] for row in arc[3].values]


def main():
    parser = argparse.ArgumentParser(description="Compares the Liberty views' port arcs with the layout's timing.")
    parser.add_argument("--sdc", required=True, help="the hand-off functional constraints, for periods and exceptions")
    parser.add_argument("--edit", help="lines 'CORNER PORT KIND EDGE PS' that shift an arc of the view, or "
                                       "'CORNER PORT drop' that removes a port, for the bad case")
    parser.add_argument("pairs", nargs="+", metavar="CORNER=LIB,TIMING")
    args = parser.parse_args()

    failures, notes = [], []
    edits = read_edits(args.edit, failures) if args.edit else []
    constraints = read_constraints(args.sdc, failures)
    worst = {}
    uncompared = set()
    for pair in args.pairs:
        corner, _, files = pair.partition("=")
        library, _, timing = files.partition(",")
        if not library or not timing:
            failures.append(f"arguments: '{pair}' is not CORNER=LIB,TIMING")
            continue
        ports = view_arcs(library, failures)
        apply_edits(corner, ports, edits)
        figures, untimed = layout_timing(timing, failures)
        if not ports or not figures:
            failures.append(f"views: nothing read for {corner}")
            continue
        compare(corner, ports, figures, untimed, constraints, failures, notes, worst, uncompared)

    print(f"{'corner':6} {'arc':9} {'largest pessimism, ps':28} largest optimism, ps")
    for (corner, kind), record in sorted(worst.items()):
        columns = [f"{value:.3f} {port}" if port else "none" for value, port in
                   (record["pessimism"], record["optimism"])]
        print(f"{corner:6} {kind:9} {columns[0]:28} {columns[1]}")
    if uncompared:
        print(f"not compared: {', '.join(sorted(uncompared))}")
    for line in notes:
        print(f"NOTE {line}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print(f"PASS arcs: no arc of {len(args.pairs)} views is optimistic by more than {ROUNDING_PS} ps or pessimistic "
          f"by more than {PESSIMISM_SHARE:.0%} of its clock's period, apart from {len(notes)} noted ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
