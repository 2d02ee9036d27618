#!/usr/bin/env python3

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+\S+\s+\S+\s*;\s*)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def cut_back(lines, macro, layer, old_start, new_start):
    """Return the edited lines and the indices of the rectangles changed."""
    edited = list(lines)
    changed = []
    in_macro = in_supply = False
    pin = use = current_layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = len(words) > 1 and words[1] == macro
        elif words[:2] == ["END", macro]:
            in_macro = False
        if not in_macro:
            continue

        if words[0] == "PIN":
            pin, use, in_supply = words[1], None, False
        elif pin and words[:2] == ["END", pin]:
            pin, in_supply = None, False
        elif words[0] == "OBS":
            pin, in_supply = None, False
        elif pin and words[0] == "USE":
            use = words[1]
            in_supply = use in ("POWER", "GROUND")
        elif words[0] == "LAYER":
            current_layer = words[1]

        match = RECT.match(line)
        if match and in_supply and current_layer == layer and float(match.group(2)) == old_start:
            edited[index] = f"{match.group(1)}{new_start:.3f}{match.group(3)}"
            changed.append(index)
    return edited, changed


def main():
    parser = argparse.ArgumentParser(
        description="Copy a register file's LEF with its supply bars cut back from the pin edge.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--from", dest="old_start", type=float, default=0.048)
    parser.add_argument("--to", dest="new_start", type=float, default=0.096)
    parser.add_argument("--count", type=int, default=88, help="supply rectangles expected to change")
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.read().splitlines(keepends=True)
    if not any(line.split()[:2] == ["MACRO", arguments.macro] for line in lines if line.strip()):
        fail(f"{arguments.lef} holds no macro {arguments.macro}")

    edited, changed = cut_back(lines, arguments.macro, arguments.layer, arguments.old_start, arguments.new_start)
    if len(changed) != arguments.count:
        fail(f"{len(changed)} {arguments.layer} supply rectangles start at {arguments.old_start:.3f}, "
             f"expected {arguments.count}")

    # Every other line must come through unchanged, and each changed one
    # only in its first coordinate.
    differing = [index for index, (old, new) in enumerate(zip(lines, edited)) if old != new]
    if len(edited) != len(lines) or differing != changed:
        fail("lines other than the supply rectangles changed")
    for index in changed:
        old, new = lines[index].split(), edited[index].split()
        if old[2:] != new[2:] or not float(new[1]) < float(new[3]):
            fail(f"line {index + 1} changed beyond its start: {edited[index].strip()}")

    with open(arguments.out, "w") as handle:
        handle.writelines(edited)
    print(f"PASS: {len(changed)} {arguments.layer} supply rectangles of {arguments.macro} now start at "
          f"{arguments.new_start:.3f} um, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
