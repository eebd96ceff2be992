#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import io
import os
import re
import sys
import tomllib

HEADER = ["Port", "Dir", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Clock", "Budget"]
EDGE_ORDER = ["south", "west", "east", "north"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_USES = {"POWER", "GROUND"}
BUDGET_MODES = {"clk_smp": "func", "clk_fab": "func", "scan_clk": "shift"}

# Ports whose budget the sign-off configuration does not carry. scan_en is
# held by case analysis in every sign-off mode, so it has no budget there.
HELD_PORTS = {"scan_en": "held in each mode, changed with scan_clk low"}

# A pin's offsets turn with its orientation about its placed point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, item, text):
        self.lines.append(f"FAIL {item}: {text}")


# INTERFACE NOTE

def read_port_table(path):
    """Returns the rows of the Ports section's table as (port, dir, width, clock)."""
    lines = open(path).read().splitlines()
    start = next((k for k in range(len(lines) - 1) if lines[k] == "Ports" and re.fullmatch(r"-+", lines[k + 1])), None)
    if start is None:
        raise ValueError(f"{path}: no section Ports")
    borders = [k for k in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[k])]
    if len(borders) < 3:
        raise ValueError(f"{path}: no port table under Ports")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b].strip() for a, b in spans]
    if header[:4] != ["Port", "Dir", "Width", "Clock"]:
        raise ValueError(f"{path}: port table columns are {header}")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[a:b].strip() for a, b in spans[:4]]
        if not cells[0]:
            continue
        if not cells[2].isdigit():
            raise ValueError(f"{path}: width of {cells[0]} is '{cells[2]}'")
        rows.append((cells[0], cells[1], int(cells[2]), cells[3]))
    return rows


def reset_length_ns(path):
    match = re.search(r"minimum reset pulse is (\d+(?:\.\d+)?) ns", open(path).read())
    if match is None:
        raise ValueError(f"{path}: no minimum reset pulse")
    return match.group(1)


# SIGN-OFF CONFIGURATION

def read_signoff(path):
    """Returns the [[timing.port]] and [[timing.clock]] entries, included files first."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.get("include", [])
    ports, clocks = [], []
    for include in [includes] if isinstance(includes, str) else includes:
        more_ports, more_clocks = read_signoff(include)
        ports += more_ports
        clocks += more_clocks
    timing = config.get("timing", {})
    return ports + timing.get("port", []), clocks + timing.get("clock", [])


def names_of(entry):
    names = entry.get("name", [])
    return [names] if isinstance(names, str) else names


def first_entry(entries, port, mode, key):
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in names_of(entry)):
            return entry
    return None


def picoseconds(value_ns):
    return f"{value_ns * 1000:.3f}".rstrip("0").rstrip(".")


# DEF

def read_def_pins(path, faults):
    units = None
    die = None
    declared = None
    section = []
    in_pins = False
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if in_pins:
            if words[:2] == ["END", "PINS"]:
                break
            section += words
        elif words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise ValueError(f"{path}: the die is not a rectangle")
            die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
        elif words[0] == "PINS":
            declared = int(words[1])
            in_pins = True
    if units is None or die is None or declared is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")

    statements = []
    current = []
    for word in section:
        if word == ";":
            statements.append(current)
            current = []
        else:
            current.append(word)
    if current:
        faults.add("unparsed PINS entry", f"text after the last ';': {' '.join(current[:6])}")
    if len(statements) != declared:
        faults.add("unparsed PINS entry", f"PINS {declared} declared, {len(statements)} found")

    pins = []
    for words in statements:
        pin = parse_pin(words, faults)
        if pin is not None:
            pins.append(pin)
    return units, die, pins


def parse_pin(words, faults):
    if len(words) < 2 or words[0] != "-":
        faults.add("unparsed PINS entry", f"'{' '.join(words[:4])}' does not start with '- NAME'")
        return None
    name = words[1].replace("\\", "")
    pin = {"name": name, "direction": None, "use": "SIGNAL", "rects": [], "place": None}
    k = 2
    try:
        while k < len(words):
            if words[k] != "+":
                raise ValueError(f"'{words[k]}' where '+' was expected")
            keyword = words[k + 1]
            k += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[k]
                k += 1
            elif keyword in ("SPECIAL", "PORT"):
                pass
            elif keyword == "LAYER":
                layer = words[k]
                k += 1
                while words[k] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    k += 2
                corners = read_points(words, k, 2)
                k += 8
                pin["rects"].append((layer, corners))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                (point,) = read_points(words, k, 1)
                orient = words[k + 4]
                if orient not in ORIENTATIONS:
                    raise ValueError(f"orientation '{orient}'")
                pin["place"] = (point, orient)
                k += 5
            else:
                raise ValueError(f"keyword '{keyword}'")
    except (IndexError, ValueError) as error:
        faults.add("unparsed PINS entry", f"{name}: {error}")
        return None
    return pin


def read_points(words, k, count):
    points = []
    for n in range(count):
        group = words[k + 4 * n:k + 4 * n + 4]
        if len(group) != 4 or group[0] != "(" or group[3] != ")":
            raise ValueError(f"point '{' '.join(group)}'")
        points.append((int(group[1]), int(group[2])))
    return points


def pin_shape(pin, faults):
    """Returns the layer and the placed rectangle of a signal pin, or None."""
    name = pin["name"]
    if len(pin["rects"]) != 1:
        faults.add("unparsed PINS entry", f"{name}: {len(pin['rects'])} rectangles, one expected")
        return None
    if pin["place"] is None:
        faults.add("no placement", f"{name}: no FIXED or PLACED point")
        return None
    layer, corners = pin["rects"][0]
    (x, y), orient = pin["place"]
    turned = [ORIENTATIONS[orient](*corner) for corner in corners]
    xs = [x + dx for dx, _ in turned]
    ys = [y + dy for _, dy in turned]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def edge_of(rect, die):
    touching = [edge for edge, hit in (("west", rect[0] == die[0]), ("south", rect[1] == die[1]),
                                       ("east", rect[2] == die[2]), ("north", rect[3] == die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


# TABLE

def port_bits(rows):
    bits = {}
    for port, direction, width, clock in rows:
        names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        for name in names:
            bits[name] = (port, direction, clock)
    return bits


def budget_of(name, port, direction, clock, port_entries, clock_entries, reset_ns, faults):
    if clock in BUDGET_MODES:
        if port in HELD_PORTS:
            return clock, HELD_PORTS[port]
        key = "input_ns" if direction == "in" else "output_ns"
        entry = first_entry(port_entries, name, BUDGET_MODES[clock], key)
        if entry is None:
            faults.add("no budget", f"{name}: no {key} for mode {BUDGET_MODES[clock]} in the sign-off configuration")
            return clock, None
        least, most = entry[key]
        text = (f"input {picoseconds(most)} ps after {clock}" if direction == "in"
                else f"output {picoseconds(most)} ps before {clock}")
        return clock, text + (f", at least {picoseconds(least)} ps" if least else "")
    if clock == "async":
        return "asynchronous", f"low for at least {reset_ns} ns"
    if clock == "static":
        return "static", "set before the pattern and held"
    if clock == "":
        entry = next((entry for entry in clock_entries if port in names_of(entry) and "period_ns" in entry), None)
        if entry is not None:
            return port, f"clock, {picoseconds(entry['period_ns'])} ps period"
    faults.add("no clock", f"{name}: clock '{clock}' of the port table has no budget")
    return None, None


def build_rows(arguments, faults):
    bits = port_bits(read_port_table(arguments.interface))
    reset_ns = reset_length_ns(arguments.interface)
    port_entries, clock_entries = read_signoff(arguments.signoff)
    units, die, pins = read_def_pins(arguments.def_file, faults)

    rows = []
    placed = set()
    for pin in pins:
        name = pin["name"]
        if pin["use"] in SUPPLY_USES:
            continue
        placed.add(name)
        if name not in bits:
            faults.add("no clock", f"{name}: not in the port table of the interface note")
            continue
        port, direction, clock = bits[name]
        if DIRECTIONS.get(pin["direction"]) != direction:
            faults.add("direction", f"{name}: {pin['direction']} in the DEF, '{direction}' in the port table")
        shape = pin_shape(pin, faults)
        if shape is None:
            continue
        layer, rect = shape
        edge = edge_of(rect, die)
        if edge is None:
            faults.add("edge", f"{name}: does not touch exactly one edge of the die")
            continue
        clock_name, budget = budget_of(name, port, direction, clock, port_entries, clock_entries, reset_ns, faults)
        if budget is None:
            continue
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        width = rect[2] - rect[0] if edge in ("south", "north") else rect[3] - rect[1]
        along = centre[0] if edge in ("south", "north") else centre[1]
        rows.append(((EDGE_ORDER.index(edge), along, name),
                     [name, direction, edge, layer, f"{centre[0] / units:.3f}", f"{centre[1] / units:.3f}",
                      f"{width / units:.3f}", clock_name, budget]))

    for name in sorted(set(bits) - placed):
        faults.add("no placement", f"{name}: in the port table, not in the DEF")
    return [row for _, row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--signoff", required=True, help="sign-off configuration of the build, read with the files it includes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    faults = Faults()
    try:
        rows = build_rows(arguments, faults)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1
    if faults.lines:
        print("\n".join(faults.lines))
        print(f"{len(faults.lines)} faults, no table written")
        return 1

    text = io.StringIO()
    text.write(f"# written by scripts/pin_table.py from the final DEF ({os.path.basename(arguments.def_file)})\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(HEADER)
    writer.writerows(rows)
    with open(arguments.output, "w") as stream:
        stream.write(text.getvalue())
    edges = {edge: sum(row[2] == edge for row in rows) for edge in EDGE_ORDER}
    print(f"{len(rows)} ports: " + ", ".join(f"{count} {edge}" for edge, count in edges.items() if count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
