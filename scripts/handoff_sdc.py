#!/usr/bin/env python3

import argparse
import re
import sys

HELPER = re.compile(r"^source\s+\S*/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
TREE_GUARD = re.compile(r"^if\s*\{\s*\[info exists ::clock_tree_built\]\s*&&\s*\$::clock_tree_built\s*\}\s*\{\s*\n"
                        r"(\s*set_propagated_clock \[all_clocks\]\s*)\n\}[ \t]*$", re.M)
LEFT_OVER = re.compile(r"\{\*\}|at_mean_arrival|mean_clock_arrival|::|^\s*source\b|^\s*if\b|^\s*proc\b")


class ConstraintError(Exception):
    pass


def read_references(path):
    references = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise ConstraintError(f"{path}: cannot read '{line.strip()}'")
        references[words[0]] = words[1]
    if not references:
        raise ConstraintError(f"{path} names no clock")
    return references


def hand_off(text, references):
    """The constraints with each budget's reference register written out."""
    # The block is handed off routed, so its clocks are propagated.
    text, guards = TREE_GUARD.subn(lambda match: match.group(1).strip(), text)
    if guards != 1:
        raise ConstraintError(f"expected one propagated-clock guard, found {guards}")

    lines = []
    outside = {}
    for line in text.splitlines():
        if HELPER.match(line):
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            variable, clock = arrival.groups()
            if clock not in references:
                raise ConstraintError(f"no reference register for {clock}")
            outside[variable] = f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"
            continue
        for variable, words in outside.items():
            line = line.replace(f"{{*}}${variable}", words)
        if not line.lstrip().startswith("#") and LEFT_OVER.search(line):
            raise ConstraintError(f"line left that only the flow can read: {line.strip()}")
        lines.append(line)
    if not outside:
        raise ConstraintError("no port budget counts from a mean clock arrival")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints for hand-off.")
    parser.add_argument("sdc")
    parser.add_argument("--reference", required=True, help="clock and reference register pin, one pair a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = hand_off(open(arguments.sdc).read(), read_references(arguments.reference))
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"handoff_sdc: {arguments.sdc} to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (ConstraintError, OSError) as error:
        sys.exit(f"handoff_sdc: {error}")
