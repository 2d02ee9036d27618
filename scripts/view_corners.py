#!/usr/bin/env python3
"""Holds the block's timing views in corner order: every clock-to-output arc is faster at FF than at TT, and at TT
than at SS.

A view written with several corners loaded takes the slow corner's clock-to-output at the fast corner too, which
hides hold misses at the chip's top. This check fails on such a view: for each output pin, the least and the
greatest clock-to-output delay of the fast view must lie below those of the typical view, and those below the slow
view's.
"""

import argparse
import re
import sys

CLOCK_ARCS = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
ORDER = ("fast", "typical", "slow")


def groups(text, start, end):
    """Yields (head, body, body_start) of each group between start and end, at one level of nesting."""
    pos = start
    head = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = head.search(text, pos, end)
        if not match:
            return
        depth = 1
        i = match.end()
        while depth and i < end:
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        if depth:
            raise ValueError(f"unbalanced braces after '{match.group(0)}'")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), i - 1
        pos = i


def clock_to_output(path):
    """Maps each pin with a clock arc to the list of its clock-to-output delays."""
    with open(path) as handle:
        text = handle.read()
    libraries = list(groups(text, 0, len(text)))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ValueError(f"{path}: not one library group")
    _, _, body_start, body_end = libraries[0]
    cells = [g for g in groups(text, body_start, body_end) if g[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected the block alone")
    _, _, cell_start, cell_end = cells[0]
    pins = []
    for kind, name, start, end in groups(text, cell_start, cell_end):
        if kind == "pin":
            pins.append((name, start, end))
        elif kind == "bus":
            pins.extend((bit, s, e) for k, bit, s, e in groups(text, start, end) if k == "pin")
    delays = {}
    for pin, pin_start, pin_end in pins:
        for tkind, _, t_start, t_end in groups(text, pin_start, pin_end):
            if tkind != "timing":
                continue
            body = text[t_start:t_end]
            arc = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if not arc or arc.group(1) not in CLOCK_ARCS:
                continue
            for table, _, v_start, v_end in groups(text, t_start, t_end):
                if table not in DELAY_TABLES:
                    continue
                values = re.search(r"values\s*\((.*?)\)\s*;", text[v_start:v_end], re.S)
                if not values:
                    raise ValueError(f"{path}: pin {pin}: {table} without values")
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]
                if not numbers:
                    raise ValueError(f"{path}: pin {pin}: {table} with no number")
                delays.setdefault(pin, []).extend(numbers)
    if not delays:
        raise ValueError(f"{path}: no clock-to-output arc")
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for corner in ORDER:
        parser.add_argument(corner, help=f"the {corner} view")
    args = parser.parse_args()

    try:
        views = {corner: clock_to_output(getattr(args, corner)) for corner in ORDER}
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    failures = []
    pins = set(views["fast"])
    for corner in ORDER[1:]:
        if set(views[corner]) != pins:
            failures.append(f"pins with clock arcs differ between fast and {corner}: "
                            f"{sorted(pins ^ set(views[corner]))[:5]}")
    ratios = []
    for pin in sorted(pins.intersection(*(set(v) for v in views.values()))):
        least = [min(views[c][pin]) for c in ORDER]
        most = [max(views[c][pin]) for c in ORDER]
        for label, series in (("least", least), ("greatest", most)):
            if not series[0] < series[1] < series[2]:
                failures.append(f"{pin}: {label} clock-to-output fast {series[0]}, typical {series[1]}, "
                                f"slow {series[2]} not in corner order")
        ratios.append(least[0] / least[2])
    print(f"pins with clock-to-output arcs: {len(pins)}")
    if ratios:
        print(f"least clock-to-output, fast over slow: {min(ratios):.3f} to {max(ratios):.3f}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("VIEW CORNERS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
