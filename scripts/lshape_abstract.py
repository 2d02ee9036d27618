#!/usr/bin/env python3

import argparse
import re
import sys


def die_polygon(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                units = [int(value) for value in re.findall(r"-?\d+", line)]
                return [(units[i], units[i + 1]) for i in range(0, len(units), 2)]
    sys.exit(f"no DIEAREA in {def_path}")


def def_units(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"no UNITS in {def_path}")


def notch(points, scale):
    """The outline must be the block's rectangle less one north-east notch."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        sys.exit(f"the die is not an L with its notch at the north-east: {points}")
    width, height = xs[2], ys[2]
    corner_x, corner_y = xs[1], ys[1]
    if (width, height) in points or (corner_x, corner_y) not in points:
        sys.exit(f"the die's notch is not at the north-east: {points}")
    return [value / scale for value in (width, height, corner_x, corner_y)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height, corner_x, corner_y = notch(die_polygon(arguments.def_file), def_units(arguments.def_file))
    text = open(arguments.lef).read()

    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        sys.exit("the abstract's size does not match the DEF's die")

    # Whole-block obstructions become the two rectangles of the L.
    whole = re.compile(r"^(\s*)RECT\s+0\s+0\s+" + re.escape(size.group(1)) + r"\s+" + re.escape(size.group(2)) + r"\s*;$",
                       re.MULTILINE)
    south = f"RECT 0 0 {width:g} {corner_y:g} ;"
    west = f"RECT 0 {corner_y:g} {corner_x:g} {height:g} ;"
    text, count = whole.subn(lambda match: f"{match.group(1)}{south}\n{match.group(1)}{west}", text)
    if count == 0:
        sys.exit("the abstract has no obstruction over the whole block")

    # The overlap layer tells the placer of the top that the notch is free.
    outline = f"{0:g} 0 {width:g} 0 {width:g} {corner_y:g} {corner_x:g} {corner_y:g} {corner_x:g} {height:g} 0 {height:g}"
    obstructions = re.search(r"^  OBS\s*$", text, re.MULTILINE)
    if not obstructions:
        sys.exit("the abstract has no OBS section")
    overlap = f"    LAYER OVERLAP ;\n     POLYGON {outline} ;\n"
    text = text[:obstructions.end()] + "\n" + overlap + text[obstructions.end() + 1:]

    # No pin may sit inside the notch.
    for pin, x_low, y_low, x_high, y_high in re.findall(
            r"PIN (\S+).*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.DOTALL):
        if float(x_low) > corner_x + 1e-3 and float(y_low) > corner_y + 1e-3:
            sys.exit(f"pin {pin} lies inside the notch")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"abstract: {count} obstructions cut to the L, notch {width - corner_x:g} x {height - corner_y:g} um")


if __name__ == "__main__":
    main()
