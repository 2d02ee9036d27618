#!/usr/bin/env python3
"""Cones of a functional ECO, read from the resynthesized netlist.

Compares the patched netlist with the frozen design's netlist by register
name. Every register that only the patched netlist has is new. Every
register, clock gate or macro whose input cone reaches a new register or a
kept net (the frozen design's next state of a register, named in the patched
RTL) is edited at that input. The cones are copied down to register outputs,
ports, macro outputs and kept nets, and written as a Tcl edit list for the
ECO script, which finds every frozen object by query.
"""

import argparse
import re
import sys
from collections import OrderedDict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeregfile_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = OrderedDict()
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT_RE.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        for master, name, body in CELL_RE.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN_RE.findall(body) if net.strip()}
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"FAIL netlist: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        if "assign" in re.sub(r"/\*.*?\*/", "", text):
            raise SystemExit(f"FAIL netlist: {path} holds assign statements, which this script does not read")

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master) and not master.startswith("ICG")}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    return plain(text.strip())


def is_output(master, pin):
    if MACRO.match(master):
        return pin.startswith("rdata_out")
    return pin in OUTPUT_PINS


def register_key(name):
    """Register name without the synthesis type suffix ($_DFF_P_ and the like)."""
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("frozen")
    parser.add_argument("--kept", required=True, help="table of kept nets and the registers whose next state they are")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the new cells' and nets' names, one for each ECO")
    args = parser.parse_args()

    patched = Netlist(args.patched)
    frozen = Netlist(args.frozen)

    # A kept net is the next state at a register's D pin, or at the named pin
    # of a clock gate.
    kept = {}
    for line in open(args.kept):
        line = line.split("#", 1)[0].strip()
        if line:
            fields = line.split()
            if len(fields) not in (2, 3):
                raise SystemExit(f"FAIL kept: cannot read '{line}'")
            kept[fields[0]] = fields[1:]
    frozen_keys = {register_key(name): name for name in frozen.registers()}
    for net, (target, *pin) in kept.items():
        if net not in patched.driver:
            raise SystemExit(f"FAIL kept: {net} is not a net of {args.patched}")
        if pin:
            if target not in frozen.cells or pin[0] not in frozen.cells[target][1]:
                raise SystemExit(f"FAIL kept: {target}/{pin[0]} is not a pin of {args.frozen}")
            kept[net] = f"{{{target}}} {pin[0]}"
        elif target not in frozen_keys:
            raise SystemExit(f"FAIL kept: {target} is not a register of {args.frozen}")
        else:
            kept[net] = f"{{{frozen_keys[target]}}}"
    patched_regs = patched.registers()
    new_regs = sorted(name for name in patched_regs if register_key(name) not in frozen_keys)
    lost = sorted(key for key in frozen_keys if key not in {register_key(name) for name in patched_regs})
    if lost:
        raise SystemExit(f"FAIL registers: the patched netlist lacks {len(lost)} frozen registers, first {lost[0]}")
    renamed = sorted(name for name in patched_regs
                     if register_key(name) in frozen_keys and frozen_keys[register_key(name)] != name)
    for name, (master, _) in patched.cells.items():
        if (SEQUENTIAL.match(master) or MACRO.match(master)) and name not in patched_regs and name not in frozen.cells:
            raise SystemExit(f"FAIL cells: {name} ({master}) is new and neither a register nor logic")

    new_reg_set = set(new_regs)

    def frozen_name(name):
        key = register_key(name)
        if key in frozen_keys:
            return frozen_keys[key]
        if name not in frozen.cells:
            raise SystemExit(f"FAIL cells: {name} is not in the frozen design")
        return name
    leaf_memo = {}

    def cone_touched(net, seen):
        """True when the cone behind net reaches a new register or a kept net."""
        if net in kept:
            return True
        if net in leaf_memo:
            return leaf_memo[net]
        if net in seen:
            return False
        seen.add(net)
        source = patched.driver.get(net)
        result = False
        if source is not None:
            name, pin = source
            master, pins = patched.cells[name]
            if SEQUENTIAL.match(master) or MACRO.match(master):
                result = name in new_reg_set
            else:
                result = any(cone_touched(n, seen) for p, n in pins.items() if not is_output(master, p))
        leaf_memo[net] = result
        return result

    # TARGETS
    targets = []
    for name, (master, pins) in patched.cells.items():
        if not (SEQUENTIAL.match(master) or MACRO.match(master)):
            continue
        for pin, net in pins.items():
            if is_output(master, pin) or pin in ("CLK", "SE", "SI") or (MACRO.match(master) and pin.endswith("clk")):
                continue
            if name in new_reg_set or cone_touched(net, set()):
                targets.append((name, pin, net))
    for port in sorted(patched.outputs):
        if cone_touched(port, set()) and patched.driver.get(port, ("", ""))[0] not in new_reg_set:
            raise SystemExit(f"FAIL outputs: port {port} is driven through new logic, which this script does not edit")

    # CONES
    copied = OrderedDict()
    new_nets = {}

    def reference(net):
        if net in kept:
            return f"kept {kept[net]}"
        source = patched.driver.get(net)
        if source is None:
            if net in patched.inputs:
                return f"port {{{net}}}"
            if net in ("1'b0", "1'b1"):
                raise SystemExit(f"FAIL cones: constant {net} in a copied cone")
            raise SystemExit(f"FAIL cones: net {net} has no driver")
        name, pin = source
        master, pins = patched.cells[name]
        if name in new_reg_set:
            return f"new {{{new_net(net)}}}"
        if SEQUENTIAL.match(master) or MACRO.match(master):
            return f"pin {{{frozen_name(name)}}} {pin}"
        copy(name)
        return f"new {{{new_net(net)}}}"

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        return new_nets[net]

    def copy(name):
        if name in copied:
            return
        cell = f"{args.prefix}_cell_{len(copied)}"
        copied[name] = None
        master, pins = patched.cells[name]
        # A tie cell that synthesis kept under its RTL name (the metal
        # revision) keeps that name, so that a metal-only change finds it.
        if master.startswith("TIE"):
            if "." not in name or name in frozen.cells:
                raise SystemExit(f"FAIL cones: tie cell {name} in a copied cone has no name of its own")
            cell = name
        connections = []
        for pin, net in pins.items():
            if is_output(master, pin):
                connections.append(f"{pin} {{new {{{new_net(net)}}}}}")
            else:
                connections.append(f"{pin} {{{reference(net)}}}")
        copied[name] = (cell, master, connections)

    edits = []
    for name, pin, net in targets:
        if name not in new_reg_set:
            edits.append((frozen_name(name), pin, reference(net)))

    # OUTPUT
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the patched and the frozen netlist.\n")
        for name in new_regs:
            master, pins = patched.cells[name]
            clock = patched.driver.get(pins["CLK"])
            clock_ref = f"port {pins['CLK']}" if clock is None else f"gate {{{clock[0]}}}"
            out.write(f"eco_register {{{name}}} {master} {{{new_net(pins['QN'])}}} {{{clock_ref}}} "
                      f"{{{reference(pins['D'])}}}\n")
        for name, entry in copied.items():
            cell, master, connections = entry
            name_word = cell if re.fullmatch(r"\w+", cell) else f"{{{cell}}}"
            out.write(f"eco_logic {name_word} {master} {{{' '.join(connections)}}}\n")
        for name, pin, ref in edits:
            out.write(f"eco_connect {{{name}}} {pin} {{{ref}}}\n")

    kinds = {}
    for _, master, _ in copied.values():
        kinds[master] = kinds.get(master, 0) + 1
    edited = sorted({name for name, _, _ in targets if name not in new_reg_set})
    with open(args.report, "w") as report:
        report.write(f"new registers {len(new_regs)}\n")
        for name in new_regs:
            report.write(f"  new {name} {patched.cells[name][0]}\n")
        report.write(f"edited inputs {len(edited)}\n")
        for name, pin, _ in targets:
            if name not in new_reg_set:
                report.write(f"  edit {name}/{pin}\n")
        report.write(f"registers whose type suffix differs, kept under the frozen name {len(renamed)}\n")
        for name in renamed:
            report.write(f"  renamed {name} {frozen_keys[register_key(name)]}\n")
        report.write(f"logic cells {len(copied)}\n")
        for master in sorted(kinds):
            report.write(f"  {master} {kinds[master]}\n")
    print(f"eco_cones: {len(new_regs)} new registers, {len(edited)} edited, {len(copied)} logic cells")


if __name__ == "__main__":
    sys.exit(main())
