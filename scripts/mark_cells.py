#!/usr/bin/env python3
"""Marks placed instances of a DEF on a layout picture of that DEF, one ring each."""

import argparse
import fnmatch
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+\w+\s+\w+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("out")
    parser.add_argument("--pattern", action="append", default=[])
    parser.add_argument("--added", help="the ECO's change list, whose added instances are marked")
    parser.add_argument("--um-per-pixel", type=float, default=0.25)
    parser.add_argument("--radius", type=int, default=4)
    parser.add_argument("--color", default="red")
    parser.add_argument("--exclude", action="append", default=[], help="names left unmarked, by pattern")
    args = parser.parse_args()

    patterns = list(args.pattern)
    if args.added:
        patterns += [line.split()[1].replace("\\", "") for line in open(args.added) if line.startswith("added ")]
    patterns = [name for name in patterns if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude)]
    if not patterns:
        sys.exit("FAIL cells: no pattern and no added instance given")

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                             re.search(r"DIEAREA(.*?);", text).group(1))]
    die_width = max(x for x, _ in corners) / units
    die_height = max(y for _, y in corners) / units

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = map(int, size.stdout.split())
    margin_x = (width - die_width / args.um_per_pixel) / 2
    margin_y = (height - die_height / args.um_per_pixel) / 2
    if margin_x < 0 or margin_y < 0 or abs(margin_x - margin_y) > 2:
        sys.exit(f"FAIL picture: {width} x {height} pixels do not frame a die of {die_width} x {die_height} um "
                 f"at {args.um_per_pixel} um a pixel")

    rings = []
    for name, _, x, y in COMPONENT.findall(text):
        plain = name.replace("\\", "")
        if plain in patterns or any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns if "*" in pattern):
            px = margin_x + int(x) / units / args.um_per_pixel
            py = margin_y + (die_height - int(y) / units) / args.um_per_pixel
            rings.append(f"circle {px:.0f},{py:.0f} {px + args.radius:.0f},{py:.0f}")
    if not rings:
        sys.exit(f"FAIL cells: no placed instance of {args.def_file} matches the {len(patterns)} names given")

    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", args.color, "-strokewidth", "1.5",
                    "-draw", " ".join(rings), args.out], check=True)
    print(f"mark_cells: {len(rings)} instances marked on {args.out}")


if __name__ == "__main__":
    main()
