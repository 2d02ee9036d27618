#!/usr/bin/env python3
"""Sum the sign-off's power per instance into the block's groups."""

import argparse
import csv
import json
import re
import sys

GROUPS = [
    ("flow table", lambda name, cell: cell.startswith("fakeregfile") and "u_table" in name),
    ("level 3", lambda name, cell: cell.startswith("fakeregfile") and "u_level3" in name),
    ("level 1", lambda name, cell: cell.startswith("fakeregfile") and "u_level1" in name),
    ("level 2", lambda name, cell: cell.startswith("fakeregfile") and "u_level2" in name),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock buffers", lambda name, cell: re.match(r"(clkbuf|clkload|clone)", name) is not None),
    ("flops", lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None),
    ("other logic", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--macro-mw", type=float, required=True, help="charge added to each macro")
    args = parser.parse_args()

    totals = {group: 0.0 for group, _ in GROUPS}
    macros = 0
    with open(args.instances, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_groups: unexpected header {header}")
        for row in reader:
            if len(row) != len(header):
                sys.exit(f"power_groups: unparsed line {row}")
            name, cell, total = row[0], row[1], float(row[-1])
            if cell.startswith("fakeregfile"):
                macros += 1
            for group, test in GROUPS:
                if test(name, cell):
                    totals[group] += total * 1000.0
                    break

    figures = json.load(open(args.report)).get("figures", {})
    if "power_mw" not in figures:
        sys.exit("power_groups: the report has no power_mw figure")
    charge = macros * args.macro_mw
    summed = sum(totals.values()) + charge
    if abs(summed - figures["power_mw"]) > 0.05:
        sys.exit(f"power_groups: groups add up to {summed:.2f} mW, the report gives {figures['power_mw']:.2f}")

    for group, value in totals.items():
        print(f"{group:<16} {value:8.1f}")
    print(f"{'macro charge':<16} {charge:8.1f}")
    print(f"{'total':<16} {summed:8.1f}")


if __name__ == "__main__":
    main()
