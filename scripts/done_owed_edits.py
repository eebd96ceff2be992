#!/usr/bin/env python3
"""Map release 1.5's DONE hold onto the spare cells of release 1.4's layout.

Release 1.5 holds the packet boundary from the end of the last table in
every phase of calibrate, where 1.4 held it in the tables phase alone: the
term (phase == PHASE_TABLES) of the sequencer's done_owed becomes
(unmasked_count != 0). The base synthesis builds the complement of
(state == STATE_CALIBRATE) & (phase == PHASE_TABLES) in one OR4, whose A
input is the complement of the state term and whose other three inputs give
the complement of the phase term. Those three inputs move to the net
(unmasked_count == 0), built from spare NAND2 and NOR2 cells on the count's
QN outputs, so the OR4 then gives the complement of
(state == STATE_CALIBRATE) & (unmasked_count != 0).

The nets are found by their values under random simulation, not by name.
The edited base synthesis must then equal the new synthesis at every
register input and output under the same simulation, and the unedited one
must not; the equivalence check of the changed layout against the new
synthesis is the proof.
"""

import argparse
import re
import sys

from netlist_cones import Netlist, SEQUENTIAL, is_output, liberty_functions, simulate
from spare_edits import Spares, component_places, read_spares

LANES = 1 << 18
MASK = (1 << LANES) - 1


def constant(path, pattern):
    with open(path) as handle:
        match = re.search(pattern, handle.read())
    if not match:
        sys.exit(f"FAIL {path}: {pattern} not found")
    return match


def encodings(root):
    state = int(constant(f"{root}/rtl/cal_pkg.sv", r"STATE_CALIBRATE\s*=\s*2'd(\d)").group(1))
    body = constant(f"{root}/rtl/sequencer.sv", r"typedef enum logic \[2:0\] \{([^}]*)\}\s*phase_t").group(1)
    phases = [name.strip() for name in body.split(",")]
    return state, phases.index("PHASE_TABLES")


def register_bits(netlist, word, name, width):
    """Words of a register's true value, bit by bit, from its QN output."""
    bits = []
    for index in range(width):
        cells = [cell for cell in netlist.cells if cell.startswith(f"{name}[{index}]$")]
        if len(cells) != 1:
            sys.exit(f"FAIL {len(cells)} registers for {name}[{index}]")
        master, pins = netlist.cells[cells[0]]
        if "QN" not in pins:
            sys.exit(f"FAIL {cells[0]} has no QN output")
        bits.append((~word(pins["QN"]) & MASK, pins["QN"]))
    return bits


def equals(bits, value):
    word = MASK
    for index, (bit, _) in enumerate(bits):
        word &= bit if (value >> index) & 1 else ~bit & MASK
    return word


def loads_of(netlist, net):
    return [(cell, pin) for cell, (master, pins) in netlist.cells.items()
            for pin, other in pins.items() if other == net and not is_output(master, pin)]


def mismatches(old, new, functions):
    """Register inputs and outputs whose words differ between the two netlists."""
    old_word, new_word = simulate(old, functions, LANES), simulate(new, functions, LANES)
    differ = []
    for cell, (master, pins) in new.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        if cell not in old.cells:
            sys.exit(f"FAIL register {cell} of the new synthesis is not in the base")
        for pin, net in pins.items():
            if is_output(master, pin) or pin == "CLK":
                continue
            if old_word(old.cells[cell][1][pin]) != new_word(net):
                differ.append(f"{cell}/{pin}")
    for port in sorted(new.outputs):
        if port in new.driver and old_word(port) != new_word(port):
            differ.append(port)
    return differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched sources' synthesized netlist")
    parser.add_argument("--rtl", required=True, help="the patched sources' root, for the encodings")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="the base's final DEF")
    parser.add_argument("--spares", required=True, help="the base's spare list")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    old, new = Netlist(arguments.old), Netlist(arguments.new)
    functions = liberty_functions(arguments.liberty)
    word = simulate(old, functions, LANES)
    calibrate, tables = encodings(arguments.rtl)

    # THE TERM IN THE BASE
    state = register_bits(old, word, "u_seq.state", 2)
    phase = register_bits(old, word, "u_seq.phase", 3)
    count = register_bits(old, word, "u_seq.unmasked_count", 4)
    in_calibrate = equals(state, calibrate)
    term = ~(in_calibrate & equals(phase, tables)) & MASK
    found = [net for net in old.driver if not SEQUENTIAL.match(old.cells[old.driver[net][0]][0]) and word(net) == term]
    if len(found) != 1:
        sys.exit(f"FAIL {len(found)} nets carry NOT(calibrate AND tables) in the base: {found}")
    cell, pin = old.driver[found[0]]
    master, pins = old.cells[cell]
    if not master.startswith("OR4") or word(pins["A"]) != ~in_calibrate & MASK:
        sys.exit(f"FAIL {found[0]} comes from {master} {cell}, not an OR4 with NOT(calibrate) on A")
    phase_inputs = word(pins["B"]) | word(pins["C"]) | word(pins["D"])
    if phase_inputs != ~equals(phase, tables) & MASK:
        sys.exit(f"FAIL the B, C and D inputs of {cell} do not give NOT(tables)")
    print(f"{found[0]} = NOT(calibrate AND tables) from {master} {cell}, loads {loads_of(old, found[0])}")

    # SPARE CELLS
    # (unmasked_count == 0) is NOR2(NAND2(QN0, QN1), NAND2(QN2, QN3)), from
    # the free spares nearest the OR4.
    places = component_places(arguments.layout, {cell})
    if cell not in places:
        sys.exit(f"FAIL the layout has no cell {cell}")
    spares = Spares(read_spares(arguments.spares), places[cell])
    edits = [("net", "r15_pair_low"), ("net", "r15_pair_high"), ("net", "r15_none_unmasked")]
    low, _ = spares.take("NAND2")
    high, _ = spares.take("NAND2")
    none, _ = spares.take("NOR2")
    gates = [(low, "NAND2", {"A": count[0][1], "B": count[1][1], "Y": "r15_pair_low"}),
             (high, "NAND2", {"A": count[2][1], "B": count[3][1], "Y": "r15_pair_high"}),
             (none, "NOR2", {"A": "r15_pair_low", "B": "r15_pair_high", "Y": "r15_none_unmasked"})]
    for spare, kind, connections in gates:
        for spare_pin, net in connections.items():
            edits.append(("connect", spare, spare_pin, net))
    for input_pin in ("B", "C", "D"):
        edits.append(("connect", cell, input_pin, "r15_none_unmasked"))

    # CHECK
    edited = Netlist(arguments.old)
    for spare, kind, connections in gates:
        edited.cells[spare] = (f"{kind}x1_ASAP7_75t_R", dict(connections))
        edited.driver[connections["Y"]] = (spare, "Y")
    for input_pin in ("B", "C", "D"):
        edited.cells[cell][1][input_pin] = "r15_none_unmasked"
    before = mismatches(old, new, functions)
    after = mismatches(edited, new, functions)
    print(f"register inputs and outputs that differ from the new synthesis: {len(before)} before the edits, "
          f"{len(after)} after")
    if not before:
        sys.exit("FAIL the base equals the new synthesis under simulation, so the check shows nothing")
    if after:
        sys.exit(f"FAIL the edited base differs from the new synthesis at {', '.join(after[:10])}")

    with open(arguments.output, "w") as handle:
        handle.write(f"# {cell} ({master}) gives NOT(calibrate AND unmasked_count != 0) on {found[0]}\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")
    for kind, spare, x, y, distance in spares.used:
        print(f"{kind:6s} {spare:24s} at ({x:.1f}, {y:.1f}) um, {distance:5.1f} um from {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
