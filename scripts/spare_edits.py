#!/usr/bin/env python3
"""Map a change that enters through a reset onto the spare cells of a layout.

The registers that the new synthesis changes are found by the equivalence
checker. In their old fan-in cone, the pins that read the reset must move
to one new net, and the new synthesis tells what that net carries: the
reset, or a product of nets that the layout already has. With --taps the
script lists those pins, which the base gives a driver of their own: an
AOI21 hook with the reset on B and both A inputs tied low. The product is
built from spare NAND2, NOR2 and INV cells, each the nearest free spare of
its type to the hook, and takes the hook's A inputs.

Random simulation picks the pins and nets; the equivalence check of the
changed layout against the new synthesis is the proof.
"""

import argparse
import itertools
import math
import re
import sys

from netlist_cones import Netlist, SEQUENTIAL, is_output, liberty_functions, simulate

LANES = 1 << 18
KINDS = {"nand": "NAND2", "nor": "NOR2", "inv": "INV", "aoi21": "AOI21", "oai21": "OAI21", "xor": "XOR2", "buf": "BUF"}
MASK = (1 << LANES) - 1


def ones(word):
    return bin(word).count("1")


def loads_of(netlist):
    loads = {}
    for cell, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if not is_output(master, pin):
                loads.setdefault(net, []).append((cell, pin))
    return loads


def cone(netlist, registers):
    """Combinational cells in the fan-in of the registers' data pins."""
    cells, stack = set(), [netlist.cells[r][1]["D"] for r in registers]
    while stack:
        source = netlist.driver.get(stack.pop())
        if source is None:
            continue
        cell = source[0]
        master, pins = netlist.cells[cell]
        if SEQUENTIAL.match(master) or cell in cells:
            continue
        cells.add(cell)
        stack.extend(net for pin, net in pins.items() if not is_output(master, pin))
    return cells


def output_net(netlist, cell):
    master, pins = netlist.cells[cell]
    return next(net for pin, net in pins.items() if is_output(master, pin))


def evaluate(netlist, functions, cells, base, override):
    """Words of the cone's nets with some nets forced, in topological order."""
    values = dict(override)
    order, seen = [], set()

    def visit(cell):
        if cell in seen:
            return
        seen.add(cell)
        master, pins = netlist.cells[cell]
        for pin, net in pins.items():
            if not is_output(master, pin) and net in netlist.driver and netlist.driver[net][0] in cells:
                visit(netlist.driver[net][0])
        order.append(cell)

    for cell in sorted(cells):
        visit(cell)
    for cell in order:
        master, pins = netlist.cells[cell]
        scope = {}
        for pin, net in pins.items():
            if is_output(master, pin):
                continue
            scope[pin] = values[(cell, pin)] if (cell, pin) in values else values.get(net, None)
            if scope[pin] is None:
                scope[pin] = base(net)
        out = output_net(netlist, cell)
        values[out] = eval(functions[master][[p for p in pins if is_output(master, p)][0]], {}, scope) & MASK
    return values


def reset_pins(old, new, functions, registers, old_word, new_word):
    """The old reset net, the new net that replaces it and the pins that move."""
    loads = loads_of(old)
    cells = cone(old, registers)
    members = cells | set(registers)
    exclusive = {c for c in cells if all(l in members for l, _ in loads.get(output_net(old, c), []))}
    candidates = {}
    for cell in exclusive:
        master, pins = old.cells[cell]
        for pin, net in pins.items():
            if not is_output(master, pin) and net in old.driver:
                candidates.setdefault(net, []).append((cell, pin))
    old_words = {}
    for net in old.driver:
        try:
            old_words.setdefault(old_word(net), net)
        except SystemExit:
            pass
    fresh = []
    for cell in cone(new, registers):
        net = output_net(new, cell)
        if new_word(net) not in old_words:
            fresh.append(net)
    targets = {r: new_word(new.cells[r][1]["D"]) for r in registers}
    found = []
    for net, pins in candidates.items():
        word = old_word(net)
        for replacement in fresh:
            difference = ones(word ^ new_word(replacement))
            if difference == 0 or difference > LANES // 1000:
                continue
            forced = {pin: new_word(replacement) for pin in pins}
            values = evaluate(old, functions, cells, old_word, forced)
            if all(values[old.cells[r][1]["D"]] == targets[r] for r in registers):
                found.append((len(pins), net, replacement, sorted(pins)))
    if not found:
        sys.exit("FAIL no reset net of the changed registers' cone gives the new next state when moved")
    return min(found)[1:]


def boundary(netlist, net, known):
    """Cells of the net's cone down to nets that the old netlist has."""
    cells, leaves, stack = [], [], [net]
    while stack:
        current = stack.pop()
        if current in known or current not in netlist.driver:
            if current not in leaves:
                leaves.append(current)
            continue
        cell = netlist.driver[current][0]
        master, pins = netlist.cells[cell]
        if SEQUENTIAL.match(master):
            sys.exit(f"FAIL the new net's cone reaches register {cell} without meeting an old net")
        if cell not in cells:
            cells.append(cell)
            stack.extend(n for p, n in pins.items() if not is_output(master, p))
    return cells, leaves


def truth_table(netlist, functions, cells, leaves, net):
    rows = {}
    for bits in itertools.product((0, 1), repeat=len(leaves)):
        values = dict(zip(leaves, bits))
        pending = list(cells)
        while pending:
            for cell in list(pending):
                master, pins = netlist.cells[cell]
                inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
                if all(n in values for n in inputs.values()):
                    out_pin = next(p for p in pins if is_output(master, p))
                    values[pins[out_pin]] = eval(functions[master][out_pin], {}, {p: values[n] for p, n in inputs.items()}) & 1
                    pending.remove(cell)
        rows[bits] = values[net]
    return rows


def product_with_reset(rows, leaves):
    """The net as NOT(reset OR product): the reset leaf and the product's literals."""
    for index, leaf in enumerate(leaves):
        if all(value == 0 for bits, value in rows.items() if bits[index] == 1):
            zeros = [bits for bits, value in rows.items() if bits[index] == 0 and value == 0]
            literals = []
            for other in range(len(leaves)):
                if other == index:
                    continue
                seen = {bits[other] for bits in zeros}
                if len(seen) == 1:
                    literals.append((leaves[other], seen.pop()))
            cube = [bits for bits in rows if bits[index] == 0 and all(bits[leaves.index(l)] == v for l, v in literals)]
            if sorted(zeros) == sorted(cube) and literals:
                return leaf, literals
    sys.exit("FAIL the new net is not the reset OR a product of old nets")


def cover(literal_words, old, old_word, reach):
    """Old nets that each equal the AND of several literals, fewest first."""
    names = list(literal_words)
    covering = []
    for net in reach:
        try:
            word = old_word(net)
        except SystemExit:
            continue
        implied = [n for n in names if word & ~literal_words[n] & MASK == 0]
        if len(implied) < 2:
            continue
        product = MASK
        for n in implied:
            product &= literal_words[n]
        if product == word:
            covering.append((len(implied), net, implied))
    chosen, left = [], set(names)
    for size, net, implied in sorted(covering, key=lambda c: (-c[0], c[1])):
        if set(implied) <= left:
            chosen.append(net)
            left -= set(implied)
    return chosen, sorted(left)


def read_spares(path):
    clusters = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            cells = {}
            for name in row["cells"].split(","):
                role = name[len(row["cluster"]) + 1:]
                cells[role] = name
            clusters.append((row["cluster"], row["domain"], float(row["x_um"]), float(row["y_um"]), cells))
    if not clusters:
        sys.exit(f"FAIL {path}: no spare clusters")
    return clusters


def component_places(path, names):
    places, inside = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and match.group(1).replace("\\", "") in names:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


class Spares:
    def __init__(self, clusters, centre):
        self.free = []
        for name, domain, x, y, cells in clusters:
            for role, cell in cells.items():
                kind = KINDS.get(re.sub(r"_\d+$", "", role))
                if kind is None:
                    continue
                self.free.append((kind, cell, x, y, math.hypot(x - centre[0], y - centre[1])))
        self.used = []

    def take(self, kind):
        choices = sorted((c for c in self.free if c[0] == kind), key=lambda c: c[4])
        if not choices:
            sys.exit(f"FAIL no free spare {kind} left")
        self.free.remove(choices[0])
        self.used.append(choices[0])
        return choices[0][1], choices[0][4]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched sources' synthesized netlist")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--taps", action="store_true", help="only list the reset pins that move")
    parser.add_argument("--layout", help="the base's final DEF")
    parser.add_argument("--spares", help="the base's spare list")
    parser.add_argument("--hook", default="eco_hook", help="the base's cell that drives the moved pins")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    old, new = Netlist(arguments.old), Netlist(arguments.new)
    functions = liberty_functions(arguments.liberty)
    old_word, new_word = simulate(old, functions, LANES), simulate(new, functions, LANES)
    with open(arguments.changed) as handle:
        registers = [line.strip() for line in handle if line.strip()]
    for register in registers:
        if register not in old.cells or register not in new.cells:
            sys.exit(f"FAIL changed register {register} is not in both netlists")

    reset_net, replacement, pins = reset_pins(old, new, functions, registers, old_word, new_word)
    if arguments.taps:
        with open(arguments.output, "w") as handle:
            handle.write(" ".join(f"{cell}/{pin}" for cell, pin in pins) + "\n")
        print(f"{len(pins)} pins on {reset_net} move to the net that {replacement} carries in the new synthesis")
        return

    # FUNCTION OF THE NEW NET
    known = {}
    for net in old.driver:
        try:
            known.setdefault(old_word(net), net)
        except SystemExit:
            pass
    new_known = {}
    for net in new.driver:
        word = new_word(net)
        if word in known:
            new_known[net] = known[word]
    cells, leaves = boundary(new, replacement, new_known)
    rows = truth_table(new, functions, cells, leaves, replacement)
    reset_leaf, literals = product_with_reset(rows, leaves)
    if new_word(reset_leaf) != ~old_word(reset_net) & MASK:
        sys.exit(f"FAIL the new net's reset {reset_leaf} is not the complement of {reset_net}")
    literal_words = {}
    for leaf, value in literals:
        word = new_word(leaf)
        literal_words[new_known[leaf] if value else f"~{new_known[leaf]}"] = word if value else ~word & MASK
    if any(name.startswith("~") for name in literal_words):
        sys.exit("FAIL a literal of the product is a complement, which the spare mapping does not build")
    chosen, left = cover(literal_words, old, old_word, old.driver)
    inputs = chosen + left
    print(f"new net = NOT({reset_leaf} OR AND of {len(literals)} literals); from old nets: {', '.join(inputs)}")

    # SPARE CELLS
    # The base drives the moved pins from a hook, an AOI21 whose B input is the
    # reset and whose A inputs are tied low: the product goes to A1 and A2.
    clusters = read_spares(arguments.spares)
    places = component_places(arguments.layout, {arguments.hook})
    if arguments.hook not in places:
        sys.exit(f"FAIL the layout has no hook cell {arguments.hook}")
    spares = Spares(clusters, places[arguments.hook])
    edits, serial = [], iter(range(100))

    def gate(kind, *nets):
        cell, distance = spares.take(kind)
        out = f"eco13_n{next(serial)}"
        edits.append(("net", out))
        pins_of = {"NAND2": ("A", "B"), "NOR2": ("A", "B"), "INV": ("A",), "AOI21": ("A1", "A2", "B")}[kind]
        for pin, net in zip(pins_of, nets):
            edits.append(("connect", cell, pin, net))
        edits.append(("connect", cell, "Y", out))
        edits.append(("spare", cell, kind, f"{distance:.1f}"))
        return out

    def product(nets):
        # AND of up to four nets, from NAND2, NOR2 and INV.
        if len(nets) == 1:
            return nets[0]
        if len(nets) == 2:
            return gate("INV", gate("NAND2", *nets))
        if len(nets) == 3:
            return gate("NOR2", gate("NAND2", nets[0], nets[1]), gate("INV", nets[2]))
        if len(nets) == 4:
            return gate("NOR2", gate("NAND2", nets[0], nets[1]), gate("NAND2", nets[2], nets[3]))
        sys.exit(f"FAIL a product of {len(nets)} nets needs more than one level of the spare mix")

    if len(inputs) < 2:
        sys.exit("FAIL a product of one net leaves a hook input tied")
    first = product(inputs[:-1])
    edits.append(("connect", arguments.hook, "A1", first))
    edits.append(("connect", arguments.hook, "A2", inputs[-1]))

    with open(arguments.output, "w") as handle:
        handle.write(f"# reset net {reset_net} at {len(pins)} pins, driven in the base by {arguments.hook}\n")
        handle.write("pins " + " ".join(f"{cell}/{pin}" for cell, pin in pins) + "\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")
    for kind, cell, x, y, distance in spares.used:
        print(f"{kind:6s} {cell:24s} {distance:5.1f} um from {arguments.hook}")


if __name__ == "__main__":
    main()
