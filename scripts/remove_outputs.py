#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some outputs of its top module made internal.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    header = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"remove_outputs: no module {arguments.top} in {arguments.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"remove_outputs: {arguments.top} has no port {port}")
    kept = [name for name in names if name not in arguments.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # The port's declaration becomes a wire, so its drivers stay in place.
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"remove_outputs: no output declaration of {port}")

    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
