#!/usr/bin/env python3
"""Sorts the router's markers on an L-shaped die into those against the notch and the rest."""

import argparse
import re
import sys

# A marker lies against the notch when its other shape is the router's
# unnamed obstruction and its box lies on a notch edge, within this distance.
EDGE_TOLERANCE = 0.005

# The pending list's row for the markers against the notch.
PENDING_KEY = "router.notch_markers"

MARKER = re.compile(
    r"violation type: (?P<rule>\S+)\s*\n"
    r"\s*srcs:(?P<sources>[^\n]*)\n"
    r"\s*bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - \((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\) on Layer (?P<layer>\S+)")


def die_polygon(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    return [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]


def notch_corner(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    inner = [(x, y) for x, y in points if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(points) != 6 or len(inner) != 1:
        raise ValueError(f"the die is not an L with one notch ({len(points)} vertices)")
    return inner[0], max(xs), max(ys)


def against_notch(marker, corner, width, height):
    (corner_x, corner_y) = corner
    sources = marker["sources"].split()
    unnamed = [s for s in sources if s == "obstruction:"]
    nets = [s for s in sources if s.startswith("net:")]
    if len(sources) != 2 or len(unnamed) != 1 or len(nets) != 1:
        return False
    x1, y1, x2, y2 = (float(marker[k]) for k in ("x1", "y1", "x2", "y2"))
    west_facing = (abs(x1 - corner_x) <= EDGE_TOLERANCE and abs(x2 - corner_x) <= EDGE_TOLERANCE
                   and corner_y <= y1 and y2 <= height)
    south_facing = (abs(y1 - corner_y) <= EDGE_TOLERANCE and abs(y2 - corner_y) <= EDGE_TOLERANCE
                    and corner_x <= x1 and x2 <= width)
    return west_facing or south_facing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's marker report")
    parser.add_argument("def_file", help="the routed DEF, for the die's outline")
    parser.add_argument("--pending", help="the pending list, whose row PENDING_KEY must stand exactly while "
                        "markers against the notch remain")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            text = handle.read()
        corner, width, height = notch_corner(die_polygon(args.def_file))
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    declared = text.count("violation type:")
    markers = [m.groupdict() for m in MARKER.finditer(text)]
    if len(markers) != declared:
        print(f"FAIL inputs: {declared} markers in the report, {len(markers)} read")
        return 1

    notch = [m for m in markers if against_notch(m, corner, width, height)]
    other = [m for m in markers if m not in notch]
    pins = sorted({m["sources"].split()[0][4:] for m in notch})
    print(f"markers {len(markers)}: {len(notch)} against the notch on {len(pins)} pins, {len(other)} others")
    for marker in other[:20]:
        print(f"OTHER {marker['rule']} {marker['layer']} {marker['sources'].strip()} "
              f"({marker['x1']}, {marker['y1']}) - ({marker['x2']}, {marker['y2']})")
    failed = bool(other)
    if args.pending:
        try:
            with open(args.pending) as handle:
                listed = any(line.split()[:1] == [PENDING_KEY] for line in handle)
        except OSError as error:
            print(f"FAIL inputs: {error}")
            return 1
        if notch and not listed:
            print(f"FAIL pending: {len(notch)} markers against the notch and no {PENDING_KEY} row in {args.pending}")
            failed = True
        elif listed and not notch:
            print(f"FAIL pending: no marker against the notch, so the {PENDING_KEY} row must go")
            failed = True
    print("ROUTER MARKERS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
