"""Flat gate-level netlists from synthesis, and random simulation of their logic."""

import gzip
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+?);")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        cell = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if cell is None:
                    declaration = DECLARATION.match(line)
                    if declaration:
                        self.declare(declaration)
                        continue
                    instance = INSTANCE.match(line)
                    if instance and instance.group(1) != "module":
                        cell = (instance.group(1), unescape(instance.group(2)), {})
                        continue
                    if line.strip() in ("", "endmodule") or line.lstrip().startswith(("module", "/*", "assign")):
                        if line.lstrip().startswith("assign"):
                            sys.exit(f"{path}:{number}: assign statements are not read")
                        continue
                    if line.startswith("    ") or line.strip().endswith(");"):
                        continue
                    sys.exit(f"{path}:{number}: line not read: {line.strip()}")
                else:
                    if line.strip() == ");":
                        self.add(*cell)
                        cell = None
                        continue
                    connection = CONNECTION.match(line)
                    if not connection:
                        sys.exit(f"{path}:{number}: connection not read: {line.strip()}")
                    nets = connection.group(2).strip()
                    if nets.startswith("{"):
                        bits = [unescape(n) for n in nets.strip("{} ").split(",")]
                        for index, net in enumerate(reversed(bits)):
                            cell[2][f"{connection.group(1)}[{index}]"] = net
                    else:
                        cell[2][connection.group(1)] = unescape(nets)
        if cell is not None:
            sys.exit(f"{path}: last instance not closed")

    def declare(self, match):
        kind, names = match.group(1), [n.strip() for n in match.group(5).split(",")]
        target = {"input": self.inputs, "output": self.outputs}.get(kind)
        if target is None:
            return
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def add(self, master, name, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if is_output(master, pin):
                self.driver[net] = (name, pin)

    def sequential(self):
        return [name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)]


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fake") and pin.split("[")[0].endswith("_out"))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def liberty_functions(paths):
    """Output functions of every combinational cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s~&|^()]+", text):
                        sys.exit(f"{path}: function of {cell}/{pin} not read: {match.group(1)}")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def random_word(name, bits):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(bits // 8), "little")


def simulate(netlist, functions, bits=1024):
    """Value of every net under the same random words on registers, macros and ports in any netlist.

    Nets of two netlists with equal words compute, almost surely, the same
    function of the same state and inputs. That is a candidate, not a proof.
    """
    mask = (1 << bits) - 1
    values = {"1'b0": 0, "1'b1": mask}

    def leaf(net):
        if net in netlist.inputs:
            return random_word("port:" + net, bits)
        source = netlist.driver.get(net)
        if source is None:
            sys.exit(f"{net} has no driver")
        cell, pin = source
        master, _ = netlist.cells[cell]
        if SEQUENTIAL.match(master):
            return random_word(f"cell:{cell}/{pin}", bits)
        return None

    def compute(net):
        active = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            value = leaf(current)
            if value is not None:
                values[current] = value
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            missing = [n for p, n in pins.items() if not is_output(master, p) and n not in values]
            if missing:
                if current in active:
                    sys.exit(f"combinational loop through {cell}")
                active.add(current)
                stack.extend(missing)
                continue
            active.discard(current)
            if master not in functions or pin not in functions[master]:
                sys.exit(f"no function for {master}/{pin}")
            scope = {p: values[n] for p, n in pins.items() if not is_output(master, p)}
            values[current] = eval(functions[master][pin], {}, scope) & mask
            stack.pop()
        return values[net]

    return compute
