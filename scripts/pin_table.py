#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "south", "east", "notch south", "notch west", "north"]


class TableError(Exception):
    pass


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*);", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise TableError(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    values = [int(v) / scale for v in re.findall(r"-?\d+", die.group(1))]
    xs, ys = sorted(set(values[0::2])), sorted(set(values[1::2]))
    if len(values) != 12 or len(xs) != 3 or len(ys) != 3:
        raise TableError(f"the die of {path} is not an L")
    found = []
    for entry in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not place:
            raise TableError(f"pin {name} is not placed N")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = [v / scale for v in ((x + int(box[0])), (y + int(box[1])), (x + int(box[2])), (y + int(box[3])))]
            found.append((name, direction, use.group(1) if use else "SIGNAL", layer, box))
    return xs[2], ys[2], xs[1], ys[1], found


def edge_of(box, width, height, corner_x, corner_y):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if x1 == corner_x and y0 >= corner_y:
        return "notch west", (y0 + y1) / 2
    if y1 == corner_y and x0 >= corner_x:
        return "notch south", (x0 + x1) / 2
    raise TableError(f"a pin at {box} is on no edge of the L")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bits(indices):
    """'[7:0]' for a run, '[7:4], [2]' otherwise."""
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(runs))


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Outline, pin and supply tables of an L-shaped block's DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height, corner_x, corner_y, pins = read_def(arguments.def_file)
    corners = {"west": ((0, height), (0, 0)), "south": ((0, 0), (width, 0)),
               "east": ((width, 0), (width, corner_y)), "notch south": ((width, corner_y), (corner_x, corner_y)),
               "notch west": ((corner_x, corner_y), (corner_x, height)), "north": ((corner_x, height), (0, height))}
    outline = [[edge, f"({number(a[0])}, {number(a[1])})", f"({number(b[0])}, {number(b[1])})",
                number(abs(b[0] - a[0]) + abs(b[1] - a[1]))] for edge, (a, b) in corners.items()]
    outline.sort(key=lambda row: EDGE_ORDER.index(row[0]))

    # SIGNAL PINS
    # A bus is one row for each edge and layer that it uses. The position is
    # the pin centre along its edge.
    groups = defaultdict(list)
    supply = defaultdict(list)
    for name, direction, use, layer, box in pins:
        if use in ("POWER", "GROUND"):
            supply[(name, layer)].append(box)
            continue
        edge, where = edge_of(box, width, height, corner_x, corner_y)
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        groups[(base, direction, edge, layer)].append((index, where))
    signal = []
    for (base, direction, edge, layer), members in groups.items():
        indices = [index for index, _ in members if index is not None]
        places = [where for _, where in members]
        signal.append([f"``{base}{bits(indices) if indices else ''}``", direction.lower(), layer, edge,
                       number(min(places)), number(max(places)), str(len(members))])
    signal.sort(key=lambda row: (EDGE_ORDER.index(row[3]), float(row[4])))

    # SUPPLY PINS
    straps = []
    for (name, layer), boxes in sorted(supply.items()):
        widths = {round(box[2] - box[0], 3) for box in boxes}
        centres = sorted((box[0] + box[2]) / 2 for box in boxes)
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        straps.append([name, layer, str(len(boxes)), ", ".join(number(w) for w in sorted(widths)),
                       ", ".join(number(p) for p in sorted(pitches)), number(centres[0]), number(centres[-1]),
                       f"{number(min(b[1] for b in boxes))} to {number(max(b[3] for b in boxes))}"])

    lines = table(f"Outline, {number(width)} x {number(height)} um less a "
                   f"{number(width - corner_x)} x {number(height - corner_y)} um notch (um)",
                   ["Edge", "From", "To", "Length"], outline)
    lines += table("Signal pins (um along the edge, pin centres)",
                   ["Port", "Dir", "Layer", "Edge", "From", "To", "Pins"], signal)
    lines += table("Supply straps (um; x of the strap centres)",
                   ["Net", "Layer", "Straps", "Width", "Pitch", "First x", "Last x", "y"], straps)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin_table: {len(signal)} signal rows, {len(straps)} supply rows from {arguments.def_file}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError) as error:
        sys.exit(f"pin_table: {error}")
