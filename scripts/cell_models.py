#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY

def read_cells(paths, wanted):
    """Returns the pins, flops and gate kind of each wanted cell."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            read_library(stream, wanted, cells)
    return cells


def read_library(stream, wanted, cells):
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_depth = 0
    for line in stream:
        match = GROUP_START.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            if kind == "cell" and name in wanted and name not in cells:
                cell = {"name": name, "pins": {}, "flops": [], "latches": [], "gate": "", "statetable": False}
                cell_depth = depth + 1
            elif cell is not None and depth == cell_depth:
                group = {"kind": kind, "name": name}
                group_depth = depth + 1
                if kind in ("pin", "bus"):
                    cell["pins"][name] = group
                elif kind == "ff":
                    cell["flops"].append(group)
                elif kind == "latch":
                    cell["latches"].append(group)
                elif kind == "statetable":
                    cell["statetable"] = True
        elif cell is not None:
            match = ATTRIBUTE.match(line)
            if match:
                key, value = match.group(1), match.group(2).strip()
                if depth == cell_depth and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif group is not None and depth == group_depth:
                    group[key] = value
        depth += line.count("{") - line.count("}")
        if group is not None and depth < group_depth:
            group = None
        if cell is not None and depth < cell_depth:
            cells[cell["name"]] = cell
            cell = None


# FUNCTIONS

def to_verilog(text):
    """Turns a Liberty function into a Verilog expression of the same value."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"unreadable function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append("")
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = f"({either()})"
            if take() != ")":
                raise ModelError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ModelError(f"unreadable function '{text}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"{value} ^ {operand()}"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() not in ("", ")", "+", "|") and peek() != "^"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {exclusive()}"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {both()}"
        return value

    result = either()
    if peek() != "":
        raise ModelError(f"unreadable function '{text}'")
    return result


# MODELS

def model(cell):
    pins = cell["pins"]
    if any(pin["kind"] == "bus" for pin in pins.values()):
        raise ModelError(f"{cell['name']} has buses: give its own model")
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]

    if cell["gate"]:
        lines += gate_body(cell, pins)
    elif cell["latches"]:
        raise ModelError(f"{cell['name']} is a latch, which the models leave out")
    elif cell["statetable"]:
        raise ModelError(f"{cell['name']} has a state table and no function")

    for flop in cell["flops"]:
        if "clear" in flop or "preset" in flop:
            raise ModelError(f"{cell['name']} has an asynchronous clear or preset, which the models leave out")
        state, inverse = [name.strip() for name in flop["name"].split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {flop['clocked_on']}) {state} <= {to_verilog(flop['next_state'])};")

    for name in outputs:
        pin = pins[name]
        if "function" in pin:
            lines.append(f"  assign {name} = {to_verilog(pin['function'])};")
        elif "state_function" not in pin:
            raise ModelError(f"{cell['name']} output {name} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def gate_body(cell, pins):
    # A latch that is open while the clock is low holds the enable, and the
    # output is the clock ANDed with it.
    if cell["gate"] != "latch_posedge_precontrol":
        raise ModelError(f"{cell['name']} is a {cell['gate']} clock gate, which the models leave out")
    role = {}
    for name, pin in pins.items():
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(key) == "true":
                role[key] = name
    if len(role) != 4:
        raise ModelError(f"{cell['name']} names {sorted(role)} of the four clock gate pins")
    clock = role["clock_gate_clock_pin"]
    return [
        "  reg open_state;",
        f"  always @* if (!{clock}) open_state = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
        f"  assign {role['clock_gate_out_pin']} = {clock} & open_state;",
    ]


def names_in(paths, known):
    found = set()
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                found.update(word for word in re.findall(r"\w+", line) if word in known)
    return found


def cell_names(paths):
    names = set()
    for path in paths:
        with open_text(path) as stream:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M))
    return names


def main_with(argv):
    parser = argparse.ArgumentParser(description="Writes Verilog models of the library cells that some sources instantiate.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, plain or gzip")
    parser.add_argument("--skip", action="append", default=[], help="cell that has a model of its own")
    parser.add_argument("--output", required=True)
    parser.add_argument("sources", nargs="+", help="netlist or RTL files whose cells are modelled")
    arguments = parser.parse_args(argv)

    known = cell_names(arguments.liberty) - set(arguments.skip)
    used = names_in(arguments.sources, known)
    if not used:
        print("FAIL models: the sources instantiate no library cell")
        return 1
    cells = read_cells(arguments.liberty, used)
    try:
        models = [model(cells[name]) for name in sorted(used)]
    except ModelError as error:
        print(f"FAIL models: {error}")
        return 1
    with open(arguments.output, "w") as stream:
        stream.write("\n\n".join(models) + "\n")
    print(f"models of {len(models)} cells in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main_with(sys.argv[1:]))
