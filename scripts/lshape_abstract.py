#!/usr/bin/env python3

import argparse
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYER = "M8"
TOP_LAYER = "M9"
SUPPLY_USES = ("POWER", "GROUND")
EPSILON = 1


class AbstractError(Exception):
    pass


# DEF

def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def entries(text, name):
    return re.split(r"^\s*- ", section(text, name), flags=re.M)[1:]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*);", text, re.M)
    if not units or not die:
        raise AbstractError(f"{path} has no UNITS or no DIEAREA")
    values = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    return text, int(units.group(1)), [(values[i], values[i + 1]) for i in range(0, len(values), 2)]


def l_shape(points):
    """The die must be a rectangle less one north-east notch."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        raise AbstractError(f"the die is not an L with its notch at the north-east: {points}")
    width, height, corner_x, corner_y = xs[2], ys[2], xs[1], ys[1]
    if (width, height) in points or (corner_x, corner_y) not in points:
        raise AbstractError(f"the die's notch is not at the north-east: {points}")
    return width, height, corner_x, corner_y


def placed_pins(text):
    """{pin: (direction, use, [(layer, box)])}, boxes in DEF units."""
    pins = {}
    for entry in entries(text, "PINS"):
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise AbstractError(f"pin {name} is not placed")
            if place.group(3) != "N":
                raise AbstractError(f"pin {name} is placed {place.group(3)}, and only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            shapes += [(layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))) for layer, x0, y0, x1, y1 in
                       re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
        if not shapes:
            raise AbstractError(f"pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL", shapes)
    return pins


def via_boxes(text, layer, tech, units):
    """{via: its box on the layer about its origin, or None where it has no shape there}."""
    boxes = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", tech, re.M | re.S):
        found = [tuple(round(float(v) * units) for v in box) for box in
                 re.findall(rf"LAYER {layer} ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", body)]
        boxes[name] = found[0] if found else None
    for entry in entries(text, "VIAS"):
        name = entry.split()[0]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
        if "+ VIARULE" in entry:
            if not rule or re.search(r"\+ (ORIGIN|OFFSET|PATTERN)\b", entry):
                raise AbstractError(f"via {name} is not read")
            cut_x, cut_y, space_x, space_y = (int(rule.group(i)) for i in (1, 2, 5, 6))
            bottom, top = rule.group(3), rule.group(4)
            rows_columns = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            rows, columns = (int(v) for v in rows_columns.groups()) if rows_columns else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            enclosure = {bottom: (int(rule.group(7)), int(rule.group(8))),
                         top: (int(rule.group(9)), int(rule.group(10)))}.get(layer)
            boxes[name] = None if enclosure is None else \
                (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])
        else:
            found = [tuple(int(v) for v in box) for box in
                     re.findall(rf"\+ RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
            boxes[name] = (min(b[0] for b in found), min(b[1] for b in found),
                           max(b[2] for b in found), max(b[3] for b in found)) if found else None
    return boxes


def supply_wiring(text, layer, tech, units):
    """{net: (straps, other shapes)} on one layer of the special nets."""
    vias = via_boxes(text, layer, tech, units)
    wiring = {}
    net = None
    for line in section(text, "SPECIALNETS").splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            wiring[net] = ([], [])
            continue
        if re.search(r"\+ (RECT|POLYGON) ", line):
            raise AbstractError(f"special net {net} has a shape that is not read: {line.strip()}")
        segment = re.search(r"(?:ROUTED|FIXED|COVER|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))?(?: \+ \S+ \S+)* "
                            r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?(?: (\S+))?", line)
        if not segment:
            continue
        wire_layer, width, shape, x, y, next_x, next_y, via = segment.groups()
        x, y, half = int(x), int(y), int(width) / 2
        if next_x is not None:
            if wire_layer != layer:
                continue
            x1 = x if next_x == "*" else int(next_x)
            y1 = y if next_y == "*" else int(next_y)
            if x != x1 and y != y1:
                raise AbstractError(f"special net {net} has a diagonal wire on {layer}")
            # Special wires end at their points, with no extension.
            box = (min(x, x1) - (half if x == x1 else 0), min(y, y1) - (half if y == y1 else 0),
                   max(x, x1) + (half if x == x1 else 0), max(y, y1) + (half if y == y1 else 0))
            wiring[net][0 if shape == "STRIPE" else 1].append(box)
        elif via is not None and via != ";":
            if via not in vias:
                raise AbstractError(f"via {via} of special net {net} is defined nowhere")
            if vias[via]:
                left, bottom, right, top = vias[via]
                wiring[net][1].append((x + left, y + bottom, x + right, y + top))
    return wiring


# LEF

def lef_pins(body):
    """{pin: (direction, use, [(layer, box in microns)])} from the macro's PIN groups."""
    pins = {}
    for name, text in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", text)
        use = re.search(r"USE (\w+)", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                raise AbstractError(f"pin {name} has a polygon, which is not read")
        pins[name] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL", shapes)
    return pins


def tech_layers(tech):
    return dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", tech, re.M))


# CHECKS

def edge_of(box, width, height, corner_x, corner_y):
    """The edge of the L that a pin box lies on, or None."""
    x0, y0, x1, y1 = box
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height or (x1 > corner_x and y1 > corner_y):
        return None
    if x0 == 0:
        return "west"
    if y0 == 0:
        return "south"
    if x1 == width:
        return "east"
    if y1 == height:
        return "north"
    if x1 == corner_x and y0 >= corner_y:
        return "notch west"
    if y1 == corner_y and x0 >= corner_x:
        return "notch south"
    return None


def same_shapes(lef_shapes, def_shapes, units):
    lef = sorted((layer, tuple(round(value * units) for value in box)) for layer, box in lef_shapes)
    placed = sorted((layer, box) for layer, box in def_shapes)
    return len(lef) == len(placed) and all(
        a[0] == b[0] and all(abs(p - q) <= EPSILON for p, q in zip(a[1], b[1])) for a, b in zip(lef, placed))


def inside_any(box, footprints):
    return any(f[0] - EPSILON <= box[0] and box[2] <= f[2] + EPSILON and
               f[1] - EPSILON <= box[1] and box[3] <= f[3] + EPSILON for f in footprints)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# WRITING

def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def write_lef(handle, name, header, attributes, pins, obstructions, overlap, units):
    handle.write(header + f"MACRO {name}\n")
    for line in attributes:
        handle.write(f"  {line}\n")
    for pin, (direction, use, layers) in pins.items():
        handle.write(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n")
        for layer, boxes in layers:
            handle.write(f"      LAYER {layer} ;\n")
            for box in boxes:
                handle.write("        RECT " + " ".join(microns(v, units) for v in box) + " ;\n")
        handle.write(f"    END\n  END {pin}\n")
    handle.write("  OBS\n")
    for layer, boxes in obstructions:
        handle.write(f"    LAYER {layer} ;\n")
        for box in boxes:
            handle.write("      RECT " + " ".join(microns(v, units) for v in box) + " ;\n")
    if overlap:
        layer, outline = overlap
        handle.write(f"    LAYER {layer} ;\n      POLYGON "
                     + " ".join(microns(v, units) for point in outline for v in point) + " ;\n")
    handle.write(f"  END\nEND {name}\n\nEND LIBRARY\n")


def main():
    parser = argparse.ArgumentParser(description="Cut a block's abstract to its L-shaped die.")
    parser.add_argument("lef", help="the router's abstract of the block")
    parser.add_argument("def_file", help="the routed DEF")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, units, points = read_def(arguments.def_file)
    width, height, corner_x, corner_y = l_shape(points)
    abstract = open(arguments.lef).read()
    tech = open(arguments.tech).read()
    layers = tech_layers(tech)
    for layer in SIGNAL_LAYERS + [STRAP_LAYER, TOP_LAYER]:
        if layers.get(layer) != "ROUTING":
            raise AbstractError(f"{arguments.tech} has no routing layer {layer}")

    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", abstract, re.M | re.S)
    if not macro:
        raise AbstractError(f"{arguments.lef} holds no macro")
    name, body = macro.groups()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size or abs(float(size.group(1)) * units - width) > EPSILON \
            or abs(float(size.group(2)) * units - height) > EPSILON:
        raise AbstractError("the abstract's size does not match the DEF's die")
    attributes = [line.strip() for line in body.split("  PIN ")[0].splitlines()
                  if re.match(r"\s*(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE) ", line)]

    # The router names itself in a comment line, which is left out.
    header = "".join(line + "\n" for line in abstract[:macro.start()].splitlines() if not line.startswith("#"))

    # SIGNAL PINS
    placed = placed_pins(text)
    drawn = lef_pins(body)
    if set(placed) != set(drawn):
        raise AbstractError(f"pins differ between the DEF and the abstract: {sorted(set(placed) ^ set(drawn))[:10]}")
    pins = {}
    edges = {}
    for pin in sorted(drawn, key=natural):
        direction, use, shapes = drawn[pin]
        if use in SUPPLY_USES:
            continue
        if not same_shapes(shapes, placed[pin][2], units):
            raise AbstractError(f"pin {pin} differs from its placement in the DEF")
        for layer, box in placed[pin][2]:
            edge = edge_of(box, width, height, corner_x, corner_y)
            if layer not in SIGNAL_LAYERS or edge is None:
                raise AbstractError(f"pin {pin} on {layer} at ({', '.join(microns(v, units) for v in box)}) "
                                    "is not on an edge of the L")
            edges[edge] = edges.get(edge, 0) + 1
        pins[pin] = (direction, use, [(layer, [box for shape_layer, box in placed[pin][2] if shape_layer == layer])
                                      for layer in sorted({layer for layer, _ in placed[pin][2]})])

    # SUPPLY PINS
    # The M9 straps, as the DEF's pins give them, and every M8 strap. The vias
    # and fill on M8 are obstructed: under an M9 strap by the strap's
    # footprint, elsewhere shape by shape.
    wiring = supply_wiring(text, STRAP_LAYER, tech, units)
    footprints = []
    supplies = [pin for pin in sorted(drawn) if drawn[pin][1] in SUPPLY_USES]
    if not supplies:
        raise AbstractError("the abstract has no supply pin")
    for pin in supplies:
        direction, use, shapes = drawn[pin]
        if not same_shapes(shapes, placed[pin][2], units):
            raise AbstractError(f"supply pin {pin} differs from its placement in the DEF")
        if {layer for layer, _ in placed[pin][2]} != {TOP_LAYER}:
            raise AbstractError(f"supply pin {pin} is not on {TOP_LAYER} alone")
        straps = sorted(wiring.get(pin, ([], []))[0])
        if not straps:
            raise AbstractError(f"supply net {pin} has no {STRAP_LAYER} strap")
        top = sorted(box for _, box in placed[pin][2])
        footprints += top
        pins[pin] = (direction, use, [(STRAP_LAYER, straps), (TOP_LAYER, top)])
    others = [box for straps, shapes in wiring.values() for box in shapes]
    loose = sorted(set(box for box in others if not inside_any(box, footprints)))

    # OBSTRUCTIONS
    # The L on every signal layer leaves the notch free. The outline itself
    # needs an overlap layer, which not every technology LEF has.
    south = (0, 0, width, corner_y)
    west = (0, corner_y, corner_x, height)
    obstructions = [(layer, [south, west]) for layer in SIGNAL_LAYERS]
    under = sorted(box for box in footprints if any(inside_any(shape, [box]) for shape in others))
    if under or loose:
        obstructions.append((STRAP_LAYER, under + loose))
    overlap_layer = next((layer for layer, kind in layers.items() if kind == "OVERLAP"), None)
    outline = [(0, 0), (width, 0), (width, corner_y), (corner_x, corner_y), (corner_x, height), (0, height)]

    with open(arguments.out, "w") as handle:
        write_lef(handle, name, header, attributes, pins, obstructions,
                  (overlap_layer, outline) if overlap_layer else None, units)

    print(f"abstract: die {microns(width, units)} x {microns(height, units)} um less a notch of "
          f"{microns(width - corner_x, units)} x {microns(height - corner_y, units)} um, inner corner at "
          f"({microns(corner_x, units)}, {microns(corner_y, units)})")
    print("abstract: signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))
    for pin in supplies:
        print(f"abstract: {pin} pin " + ", ".join(f"{len(boxes)} shapes on {layer}" for layer, boxes in pins[pin][2]))
    print(f"abstract: obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} over the L, on {STRAP_LAYER} "
          f"{len(under)} under {TOP_LAYER} straps and {len(loose)} beside them, "
          + (f"outline on {overlap_layer}" if overlap_layer else "no outline (the technology has no overlap layer)"))


if __name__ == "__main__":
    try:
        main()
    except (AbstractError, OSError, ValueError) as error:
        sys.exit(f"lshape_abstract: {error}")
