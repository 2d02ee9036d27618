#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

THRESHOLD_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"),
                      ("_ASAP7_75t_SRAM", "SRAM"))
PHYSICAL_ONLY = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))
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


# LAYOUT READING

def placed_instances(path):
    """{instance: cell} of a DEF's COMPONENTS, names unescaped."""
    text = path.read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise NetlistError(f"{path} has no COMPONENTS section")
    found = {}
    for name, cell in re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M):
        found[re.sub(r"\\(.)", r"\1", name)] = cell
    if len(found) != int(match.group(1)):
        raise NetlistError(f"{path} declares {match.group(1)} components and lists {len(found)}")
    return found


# CLASSIFICATION

def threshold(cell):
    for suffix, name in THRESHOLD_SUFFIXES:
        if cell.endswith(suffix):
            return name
    return "unknown"


def group(instance, cell, macro):
    if macro:
        return "macro"
    for prefix, name in PHYSICAL_ONLY + (("TIE", "tie"),):
        if cell.startswith(prefix):
            return name
    base = instance.rsplit("/", 1)[-1]
    if base.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if base.startswith("hold"):
        return "hold"
    return "logic"


def share(rows, vt):
    cells = [row for row in rows if row[2] != "macro"]
    return 100.0 * sum(1 for row in cells if row[2] == vt) / max(len(cells), 1)


def main():
    parser = argparse.ArgumentParser(description="List each instance's cell and threshold, and check them.")
    parser.add_argument("inputs", type=Path, nargs="+", metavar="netlist [def]",
                        help="the netlist, and the layout's DEF for the cells placed without a netlist entry")
    parser.add_argument("--approved", type=Path, default=Path("build/approved/approved.txt"))
    parser.add_argument("--macro", action="append", default=None, help="pattern of an allowed macro cell")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of cells, in percent")
    parser.add_argument("--out", default="-", help="file for the instance list (tab-separated), - for standard output")
    arguments = parser.parse_args()
    macro_patterns = arguments.macro or ["fakeregfile_*"]
    layouts = [path for path in arguments.inputs if path.suffix == ".def"]
    netlists = [path for path in arguments.inputs if path.suffix != ".def"]
    if len(netlists) != 1 or len(layouts) > 1:
        raise NetlistError("give one netlist and at most one DEF")

    approved = set(arguments.approved.read_text().split())
    if not approved:
        raise NetlistError(f"{arguments.approved} is empty")
    design = modules(netlists[0].read_text())
    if not design:
        raise NetlistError(f"{netlists[0]} holds no module")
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

    # INSTANCES
    # The netlist's, then the cells that the layout places without a netlist
    # entry. Every netlist instance must stand in the layout as the same cell.
    listed = list(flatten(design, top))
    if not listed:
        raise NetlistError(f"module {top} has no instance")
    sources = [(path, cell, "netlist") for path, cell in listed]
    mismatched = []
    if layouts:
        placed = placed_instances(layouts[0])
        in_netlist = dict(listed)
        mismatched = [(path, cell, placed.get(path, "missing")) for path, cell in listed if placed.get(path) != cell]
        sources += [(path, cell, "layout") for path, cell in placed.items() if path not in in_netlist]

    rows = []
    for path, cell, source in sources:
        macro = any(fnmatch.fnmatchcase(cell, pattern) for pattern in macro_patterns)
        rows.append((path, cell, "macro" if macro else threshold(cell), "yes" if macro or cell in approved else "no",
                     group(path, cell, macro), source))

    handle = sys.stdout if arguments.out == "-" else open(arguments.out, "w")
    handle.write("instance\tcell\tthreshold\tapproved\tgroup\tsource\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
    if handle is sys.stdout:
        print()
    else:
        handle.close()

    # SUMMARY
    usage = {}
    for row in rows:
        usage[row[1:5]] = usage.get(row[1:5], 0) + 1
    print(f"{'cell':<32} {'threshold':<9} {'approved':<8} {'group':<10} {'instances':>9}")
    for (cell, vt, approval, kind), count in sorted(usage.items()):
        print(f"{cell:<32} {vt:<9} {approval:<8} {kind:<10} {count:>9}")
    print()

    cells = [row for row in rows if row[2] != "macro"]
    netlisted = [row for row in cells if row[5] == "netlist"]
    layout_only = [row for row in cells if row[5] == "layout"]
    print(f"top {top}: {len(cells)} standard cells, {len(rows) - len(cells)} macros, from "
          + " and ".join(str(path) for path in netlists + layouts))
    if layouts:
        print(f"netlist {len(netlisted)} standard cells, layout only {len(layout_only)}")
    groups = {}
    for row in rows:
        groups[row[4]] = groups.get(row[4], 0) + 1
    print("groups " + ", ".join(f"{kind} {count}" for kind, count in sorted(groups.items())))
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "unknown"):
        count = sum(1 for row in cells if row[2] == vt)
        if count:
            print(f"{vt:<8} {count:>8} {100.0 * count / len(cells):6.2f}%")

    off_list = [row for row in rows if row[3] == "no"]
    for row in off_list[:20]:
        print(f"OFF LIST {row[1]} {row[0]} ({row[4]}, {row[5]})")
    if len(off_list) > 20:
        print(f"OFF LIST ... {len(off_list) - 20} more")
    strays = [row for row in layout_only if row[4] not in dict(PHYSICAL_ONLY).values()]
    for path, cell, found in mismatched[:20]:
        print(f"MISMATCH {path}: {cell} in the netlist, {found} in the layout")
    for row in strays[:20]:
        print(f"LAYOUT ONLY {row[1]} {row[0]}")

    failed = False
    if off_list:
        print(f"FAIL: {len(off_list)} instances are not on the approved list")
        failed = True
    if mismatched:
        print(f"FAIL: {len(mismatched)} netlist instances differ from the layout or are not placed")
        failed = True
    if strays:
        print(f"FAIL: {len(strays)} instances with logic are placed but not in the netlist")
        failed = True
    shares = [("standard cells", share(rows, "SLVT"))]
    if layouts:
        shares.insert(0, ("netlist cells", share(netlisted, "SLVT")))
    for name, value in shares:
        if value > arguments.max_slvt:
            print(f"FAIL: SLVT share {value:.2f}% of the {name} is over {arguments.max_slvt:g}%")
            failed = True
    if not failed:
        print("PASS: every instance is approved, SLVT share "
              + ", ".join(f"{value:.2f}% of the {name}" for name, value in shares))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"vt_report: {error}", file=sys.stderr)
        sys.exit(1)
