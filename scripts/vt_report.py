#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

THRESHOLD_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"),
                      ("_ASAP7_75t_SRAM", "SRAM"))
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "genvar", "integer", "real", "specify",
            "endspecify", "function", "endfunction", "task", "endtask", "initial", "always", "timeunit",
            "timeprecision"}


class NetlistError(Exception):
    pass


# NETLIST READING

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
    return pattern.findall(text)


def modules(text):
    """Return {module: [(cell, instance), ...]} in file order."""
    found = {}
    words = tokens(text)
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        name = words[index + 1].lstrip("\\")
        index = words.index(";", index) + 1
        instances = []
        statement = []
        while index < len(words) and words[index] != "endmodule":
            if words[index] == ";":
                instances.extend(statement_instances(statement))
                statement = []
            else:
                statement.append(words[index])
            index += 1
        if index == len(words):
            raise NetlistError(f"module {name} has no endmodule")
        found[name] = instances
        index += 1
    return found


def statement_instances(statement):
    if not statement or statement[0] in KEYWORDS or statement[0] in ("begin", "end", "generate", "endgenerate"):
        return []
    cell = statement[0].lstrip("\\")
    position = 1
    if position < len(statement) and statement[position] == "#":
        position = skip_group(statement, position + 1)
    instances = []
    while position < len(statement):
        name = statement[position].lstrip("\\")
        position += 1
        if position < len(statement) and statement[position] == "[":
            position = statement.index("]", position) + 1
        if position >= len(statement) or statement[position] != "(":
            raise NetlistError(f"cannot read the instance statement '{' '.join(statement[:6])} ...'")
        position = skip_group(statement, position)
        instances.append((cell, name))
        if position < len(statement) and statement[position] == ",":
            position += 1
    return instances


def skip_group(words, position):
    if words[position] != "(":
        raise NetlistError(f"expected '(' near '{' '.join(words[max(0, position - 3):position + 3])}'")
    depth = 0
    while position < len(words):
        if words[position] == "(":
            depth += 1
        elif words[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise NetlistError("unbalanced parentheses")


def flatten(design, top, prefix=""):
    for cell, name in design[top]:
        path = f"{prefix}{name}"
        if cell in design:
            yield from flatten(design, cell, f"{path}/")
        else:
            yield path, cell


# CLASSIFICATION

def threshold(cell):
    for suffix, name in THRESHOLD_SUFFIXES:
        if cell.endswith(suffix):
            return name
    return "unknown"


def main():
    parser = argparse.ArgumentParser(description="List each instance's cell and threshold, and check them.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--approved", type=Path, default=Path("build/approved/approved.txt"))
    parser.add_argument("--macro", action="append", default=None, help="pattern of an allowed macro cell")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of cells, in percent")
    parser.add_argument("--out", default="-", help="file for the instance list (tab-separated), - for standard output")
    arguments = parser.parse_args()
    macro_patterns = arguments.macro or ["fakeregfile_*"]

    approved = set(arguments.approved.read_text().split())
    if not approved:
        raise NetlistError(f"{arguments.approved} is empty")
    design = modules(arguments.netlist.read_text())
    if not design:
        raise NetlistError(f"{arguments.netlist} holds no module")
    if arguments.top:
        top = arguments.top
    else:
        used = {cell for instances in design.values() for cell, _ in instances}
        tops = [name for name in design if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {tops}: give --top")
        top = tops[0]
    if top not in design:
        raise NetlistError(f"no module {top}")

    rows = []
    for path, cell in flatten(design, top):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macro_patterns):
            rows.append((path, cell, "macro", "yes"))
        else:
            rows.append((path, cell, threshold(cell), "yes" if cell in approved else "no"))
    if not rows:
        raise NetlistError(f"module {top} has no instance")

    handle = sys.stdout if arguments.out == "-" else open(arguments.out, "w")
    handle.write("instance\tcell\tthreshold\tapproved\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
    if handle is sys.stdout:
        print()
    else:
        handle.close()

    cells = [row for row in rows if row[2] != "macro"]
    by_threshold = {}
    for row in cells:
        by_threshold[row[2]] = by_threshold.get(row[2], 0) + 1
    off_list = [row for row in rows if row[3] == "no"]
    slvt_share = 100.0 * by_threshold.get("SLVT", 0) / max(len(cells), 1)

    usage = {}
    for row in rows:
        usage[(row[1], row[2], row[3])] = usage.get((row[1], row[2], row[3]), 0) + 1
    print(f"{'cell':<32} {'threshold':<9} {'approved':<8} {'instances':>9}")
    for (cell, vt, listed), count in sorted(usage.items()):
        print(f"{cell:<32} {vt:<9} {listed:<8} {count:>9}")
    print()
    print(f"top {top}: {len(cells)} standard cells, {len(rows) - len(cells)} macros")
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "unknown"):
        if vt in by_threshold:
            print(f"{vt:<8} {by_threshold[vt]:>8} {100.0 * by_threshold[vt] / len(cells):6.2f}%")
    for path, cell, _, _ in off_list[:20]:
        print(f"OFF LIST {cell} {path}")
    if len(off_list) > 20:
        print(f"OFF LIST ... {len(off_list) - 20} more")

    failed = False
    if off_list:
        print(f"FAIL: {len(off_list)} instances are not on the approved list")
        failed = True
    if slvt_share > arguments.max_slvt:
        print(f"FAIL: SLVT share {slvt_share:.2f}% is over {arguments.max_slvt:g}%")
        failed = True
    if not failed:
        print(f"PASS: every instance is approved, SLVT share {slvt_share:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"vt_report: {error}", file=sys.stderr)
        sys.exit(1)
