#!/usr/bin/env python3
"""Draw the global router's overflow edges over the die, its macros and its pins, as a PPM picture."""

import argparse
import re
import sys

SCALE = 4  # pixels per um

BACKGROUND = (16, 16, 24)
DIE = (70, 70, 90)
MACRO = (60, 110, 170)
PIN = (220, 220, 120)
OVERFLOW = (240, 40, 40)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (fakeregfile_64x64|fakeram7_64x256) .*?\( (-?\d+) (-?\d+) \) (\S+)", components):
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = (8.36, 28.0) if match.group(2) == "fakeregfile_64x64" else (33.25, 46.8)
        macros.append((x, y, x + width, y + height))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
    if not macros or not pins:
        sys.exit(f"{path}: no macros or no pins found")
    return die, macros, pins


def read_overflow(path):
    boxes = []
    for line in open(path):
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            boxes.append(tuple(float(v) for v in match.groups()))
        elif line.strip().startswith("bbox"):
            sys.exit(f"{path}: unparsed line: {line.strip()}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("output")
    arguments = parser.parse_args()

    die, macros, pins = read_def(arguments.def_file)
    boxes = read_overflow(arguments.report)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = [[DIE] * width for _ in range(height)]

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) * SCALE) - grow)
        x1 = min(width - 1, int((box[2] - die[0]) * SCALE) + grow)
        y0 = max(0, int((box[1] - die[1]) * SCALE) - grow)
        y1 = min(height - 1, int((box[3] - die[1]) * SCALE) + grow)
        for y in range(y0, y1 + 1):
            row = image[height - 1 - y]
            for x in range(x0, x1 + 1):
                row[x] = colour

    for box in macros:
        fill(box, MACRO)
    for x, y in pins:
        fill((x, y, x, y), PIN, grow=1)
    # Each overflow edge is a gcell about half a micron across, so it is drawn larger to be seen.
    for box in boxes:
        fill(box, OVERFLOW, grow=6)

    with open(arguments.output, "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode())
        stream.write(bytes(value for row in image for pixel in row for value in pixel))
    print(f"{len(boxes)} overflow edges, {len(macros)} macros, {len(pins)} pins drawn in {arguments.output}")


if __name__ == "__main__":
    main()
