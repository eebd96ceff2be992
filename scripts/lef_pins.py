#!/usr/bin/env python3

import argparse
import sys

from pin_table import ORIENTATIONS, Faults, read_def_pins


def read_lef_macro(path, faults):
    """Returns the macro's name, size in um and pins (direction, use, set of (layer, rect in um))."""
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if name is not None:
                faults.add("lef", f"{path}: more than one macro")
            name = words[1]
        elif name is None:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "OBS":
            in_obstruction = True
        elif in_obstruction:
            in_obstruction = keyword != "END"
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            pin["shapes"].add((layer, tuple(round(float(word), 4) for word in words[1:5])))
        elif keyword in ("POLYGON", "VIA") and in_port:
            faults.add("lef", f"{path}: pin shape {keyword} is not compared")
        elif keyword == "END":
            if in_port:
                in_port = False
            elif len(words) > 1 and words[1] in pins:
                pin = None
    if name is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return name, size, pins


def def_shapes(pin, units):
    if pin["place"] is None:
        return None
    (x, y), orient = pin["place"]
    shapes = set()
    for layer, corners in pin["rects"]:
        turned = [ORIENTATIONS[orient](*corner) for corner in corners]
        xs = [(x + dx) / units for dx, _ in turned]
        ys = [(y + dy) / units for _, dy in turned]
        shapes.add((layer, (round(min(xs), 4), round(min(ys), 4), round(max(xs), 4), round(max(ys), 4))))
    return shapes


def compare(def_path, lef_path):
    faults = Faults()
    units, die, def_pins = read_def_pins(def_path, faults)
    _, size, lef_pins = read_lef_macro(lef_path, faults)

    die_um = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if die[:2] != (0, 0) or any(abs(a - b) > 0.0005 for a, b in zip(size, die_um)):
        faults.add("size", f"LEF {size[0]} x {size[1]} um, DEF die {die_um[0]} x {die_um[1]} um from {die[:2]}")

    by_name = {pin["name"]: pin for pin in def_pins}
    for name in sorted(set(by_name) - set(lef_pins)):
        faults.add("only in the DEF", name)
    for name in sorted(set(lef_pins) - set(by_name)):
        faults.add("only in the LEF", name)
    for name in sorted(set(by_name) & set(lef_pins)):
        def_pin, lef_pin = by_name[name], lef_pins[name]
        if (def_pin["direction"], def_pin["use"]) != (lef_pin["direction"], lef_pin["use"]):
            faults.add("direction", f"{name}: DEF {def_pin['direction']} {def_pin['use']}, "
                                    f"LEF {lef_pin['direction']} {lef_pin['use']}")
        shapes = def_shapes(def_pin, units)
        if shapes is None:
            faults.add("shape", f"{name}: not placed in the DEF")
        elif shapes != lef_pin["shapes"]:
            extra = sorted(lef_pin["shapes"] - shapes)
            lacking = sorted(shapes - lef_pin["shapes"])
            faults.add("shape", f"{name}: LEF has {extra[:2]} where the DEF has {lacking[:2]}")
    return faults, len(lef_pins), sum(len(pin["shapes"]) for pin in lef_pins.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_file", metavar="LEF")
    arguments = parser.parse_args()

    try:
        faults, pins, shapes = compare(arguments.def_file, arguments.lef_file)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    if faults.lines:
        print("\n".join(faults.lines))
        return 1
    print(f"{pins} pins and {shapes} rectangles of {arguments.lef_file} equal those of {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
