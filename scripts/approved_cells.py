#!/usr/bin/env python3

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
MAX_AND_OR_INPUTS = 6
FRACTIONAL_DRIVE = re.compile(r"xp\d+(?=(DC)?_ASAP7_)")


class LibertyError(Exception):
    pass


# LIBERTY READING

def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def liberty_cells(path):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}}."""
    text = liberty_text(path)
    token = re.compile(r'"[^"]*"|[{};]|[^\s{};"]+(?:\s*\([^)]*\))?')
    cells = {}
    stack = []
    statement = []
    for match in token.finditer(text):
        word = match.group(0)
        if word == "{":
            header = " ".join(statement)
            statement = []
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", header)
            kind, name = (group.group(1), group.group(2).strip()) if group else (header, "")
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
                pin_direction = None
            elif kind == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                pin_direction = None
                pin_function = None
            elif kind in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and len(stack) == 3:
                cells[stack[1][1]]["sequential"] = True
        elif word == "}":
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            if kind == "pin" and len(stack) == 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                if pin_direction == "input":
                    cell["inputs"].append(name)
                elif pin_direction == "output":
                    cell["outputs"][name] = pin_function
            statement = []
        elif word == ";":
            attribute = " ".join(statement)
            statement = []
            if len(stack) == 3 and stack[2][0] == "pin":
                found = re.match(r"(\w+)\s*:\s*\"?([^\"]*)\"?", attribute)
                if found and found.group(1) == "direction":
                    pin_direction = found.group(2).strip()
                elif found and found.group(1) == "function":
                    pin_function = found.group(2).strip()
            elif len(stack) == 2 and stack[1][0] == "cell" and attribute.startswith("clock_gating_integrated_cell"):
                cells[stack[1][1]]["sequential"] = True
        else:
            statement.append(word)
    if stack:
        raise LibertyError(f"{path}: file ends inside group {stack[-1][0]}")
    if not cells:
        raise LibertyError(f"{path}: no cell found")
    return cells


# BOOLEAN FUNCTIONS

def parse_function(text):
    """Turn a Liberty function into a Python expression over a dict named pins."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*&+|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        word = take()
        if word == "!":
            result = f"(not {factor()})"
        elif word == "(":
            result = expression()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif word in ("0", "1"):
            result = "True" if word == "1" else "False"
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", word):
            result = f"pins[{word!r}]"
        else:
            raise LibertyError(f"unexpected '{word}' in '{text}'")
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def term():
        result = factor()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} and {factor()})"
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} != {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} or {xor_term()})"
        return result

    result = expression()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{text}'")
    return result


def truth_table(function, inputs):
    code = compile(parse_function(function), "<function>", "eval")
    table = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        table.append(bool(eval(code, {}, {"pins": dict(zip(inputs, values))})))
    return tuple(table)


def three_input_table(rule):
    return tuple(rule(*values) for values in itertools.product((0, 1), repeat=3))


MAJORITY = three_input_table(lambda a, b, c: a + b + c >= 2)
PARITY = three_input_table(lambda a, b, c: (a + b + c) % 2 == 1)
ADDER_TABLES = {
    MAJORITY: "majority",
    tuple(not bit for bit in MAJORITY): "majority",
    PARITY: "parity",
    tuple(not bit for bit in PARITY): "parity",
}


def adder_kind(cell):
    """Name a cell with a majority output as a majority gate, or with a parity output too as a full adder."""
    if cell["sequential"]:
        return None
    kinds = set()
    for function in cell["outputs"].values():
        if not function:
            continue
        used = [name for name in cell["inputs"] if re.search(rf"\b{re.escape(name)}\b", function)]
        if len(used) == 3:
            kinds.add(ADDER_TABLES.get(truth_table(function, used)))
    if {"majority", "parity"} <= kinds:
        return "full adder"
    if "majority" in kinds:
        return "majority"
    if "parity" in kinds:
        return "three-input parity"
    return None


def is_and_or(cell):
    """True for a single-output AND-OR or OR-AND gate, inverted or not."""
    if cell["sequential"] or len(cell["outputs"]) != 1:
        return False
    function = next(iter(cell["outputs"].values())) or ""
    if "^" in function:
        return False
    has_and = re.search(r"[*&]|[\w)]\s+[!(\w]", function) is not None
    has_or = re.search(r"[+|]", function) is not None
    return has_and and has_or


# LEF READING

def lef_macros(path):
    macros = {}
    name = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "width": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def lef_site_width(path, site):
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SITE", site]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1])
    return None


# MAIN

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Derive the approved ASAP7 cells and the don't-use list.")
    parser.add_argument("--lib-dir", type=Path, default=Path(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--lef-dir", type=Path, default=Path(flow_home, "platforms/asap7/lef"))
    parser.add_argument("--corner", default="SS", help="Liberty corner read for functions and pins")
    parser.add_argument("--out", type=Path, default=Path("build/approved"))
    arguments = parser.parse_args()

    cells = {}
    for threshold in THRESHOLDS:
        for family in FAMILIES:
            pattern = f"asap7sc7p5t_{family}_{threshold}_{arguments.corner}_nldm_*.lib*"
            files = sorted(arguments.lib_dir.glob(pattern))
            if not files:
                raise LibertyError(f"no Liberty file {arguments.lib_dir}/{pattern}")
            # A family can ship in several releases; the cell names are the same in each.
            for path in files:
                cells.update(liberty_cells(path))

    macros = {}
    for threshold, tag in THRESHOLDS.items():
        path = arguments.lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        if not path.exists():
            raise LibertyError(f"no cell LEF {path}")
        macros.update(lef_macros(path))
    site_width = lef_site_width(arguments.lef_dir / "asap7_tech_1x_201209.lef", "asap7sc7p5t")
    if site_width is None:
        site_width = lef_site_width(arguments.lef_dir / "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t")
    if site_width is None:
        raise LibertyError("site asap7sc7p5t not found in the LEF files")

    missing = sorted(name for name in cells if name not in macros)
    if missing:
        raise LibertyError(f"Liberty cells without a LEF macro: {' '.join(missing[:8])}")
    physical = sorted(name for name in macros if name not in cells)

    # One-site filler
    fillers = [name for name in physical if name.startswith("FILLER")]
    one_site = [name for name in fillers if abs(macros[name]["width"] - site_width) < 1e-6]
    if len(one_site) != len(THRESHOLDS):
        raise LibertyError(f"expected one one-site filler per threshold, found {one_site or 'none'}")

    # Rules
    reasons = {}
    for name in sorted(macros):
        if name not in one_site and FRACTIONAL_DRIVE.search(name):
            reasons.setdefault(name, []).append("fractional drive")
    for name, cell in sorted(cells.items()):
        if is_and_or(cell) and len(cell["inputs"]) > MAX_AND_OR_INPUTS:
            reasons.setdefault(name, []).append(f"AND-OR/OR-AND, {len(cell['inputs'])} inputs")
        kind = adder_kind(cell)
        if kind:
            reasons.setdefault(name, []).append(kind)

    counts = {}
    for found in reasons.values():
        for reason in found:
            rule = reason.split(",")[0]
            counts[rule] = counts.get(rule, 0) + 1
    for rule in ("fractional drive", "AND-OR/OR-AND", "majority", "full adder"):
        if rule not in counts:
            raise LibertyError(f"rule '{rule}' bars no cell: the library is not the one this script expects")

    approved = sorted(name for name in macros if name not in reasons)
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(reasons)))
    (arguments.out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    with open(arguments.out / "barred.tsv", "w") as handle:
        for name in sorted(reasons):
            handle.write(f"{name}\t{'; '.join(reasons[name])}\n")

    print(f"site width {site_width} um, one-site filler {', '.join(one_site)}")
    print(f"cells in Liberty {len(cells)}, physical only {len(physical)}, three thresholds")
    for rule in sorted(counts):
        print(f"barred by {rule}: {counts[rule]}")
    print(f"barred {len(reasons)}, approved {len(approved)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError) as error:
        print(f"approved_cells: {error}", file=sys.stderr)
        sys.exit(1)
