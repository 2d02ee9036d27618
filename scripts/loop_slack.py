#!/usr/bin/env python3
"""Worst setup slack of the specification's critical loops, from the sign-off's slack table of one mode and corner."""

import argparse
import re
import sys

LOOPS = [
    ("root node update", r"u_tree\.u_root\.root_"),
    ("level node update and forward", r"u_tree\.u_level[123]\.(result_|op_)"),
    ("extract refill chain into the result", r"u_dequeue\.result_"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    args = parser.parse_args()

    try:
        with open(args.table) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        print(f"FAIL inputs: {error}")
        return 1

    setup = []
    for row in rows:
        if row[0] != "slack" or row[1:3] != ["max", "setup"]:
            continue
        if len(row) < 7:
            print(f"FAIL inputs: a slack row of {len(row)} fields")
            return 1
        setup.append((float(row[4]), row[5], row[6]))
    if not setup:
        print(f"FAIL inputs: no setup slack rows in {args.table}")
        return 1

    failed = False
    print(f"{'loop':40} {'slack_ps':>9}  endpoint <- startpoint")
    for label, pattern in LOOPS:
        found = [entry for entry in setup if re.match(pattern, entry[1])]
        if not found:
            print(f"FAIL {label}: no endpoint matches {pattern}")
            failed = True
            continue
        slack, end, start = min(found)
        print(f"{label:40} {slack * 1000:9.1f}  {end} <- {start}")
    worst = min(setup)
    print(f"{'worst of all ' + str(len(setup)) + ' endpoints':40} {worst[0] * 1000:9.1f}  {worst[1]} <- {worst[2]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
