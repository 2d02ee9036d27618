#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# CELL PINS
def output_pins(lef_files):
    """Return {cell: set of output pins} from LEF files."""
    outputs = {}
    cell = None
    pin = None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                outputs.setdefault(cell, set())
            elif words[0] == "PIN" and cell:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                outputs[cell].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
                pin = None
    if not outputs:
        raise NetlistError("no cell found in the LEF files")
    return outputs


# NETLIST READING
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
    return pattern.findall(text)


def net_names(words):
    """Split the words of a connection into single nets, dropping constants."""
    names = []
    current = ""
    for word in words:
        if word in ("{", "}", ","):
            if current:
                names.append(current)
            current = ""
        else:
            current += word.lstrip("\\") if not current else word
    if current:
        names.append(current)
    return [name for name in names if "'" not in name]


def read_netlist(path, top):
    words = tokens(Path(path).read_text())
    try:
        start = words.index("module")
        while words[start + 1].lstrip("\\") != top:
            start = words.index("module", start + 1)
    except (ValueError, IndexError):
        raise NetlistError(f"no module {top} in {path}")
    index = words.index(";", start) + 1

    ports = {}
    instances = {}
    aliases = {}
    statement = []
    while index < len(words) and words[index] != "endmodule":
        word = words[index]
        index += 1
        if word != ";":
            statement.append(word)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            read_port(statement, ports)
        elif head in DECLARATIONS:
            pass
        elif head == "assign":
            equal = statement.index("=")
            left = net_names(statement[1:equal])
            right = net_names(statement[equal + 1:])
            if len(left) != 1 or len(right) != 1 or "~" in statement:
                raise NetlistError(f"cannot read '{' '.join(statement)}'")
            aliases[left[0]] = right[0]
        else:
            name, cell, pins = read_instance(statement)
            instances[name] = (cell, pins)
        statement = []
    if index == len(words):
        raise NetlistError(f"module {top} has no endmodule")
    return ports, instances, aliases


def read_port(statement, ports):
    direction = statement[0]
    width = 1
    position = 1
    if position < len(statement) and statement[position] in ("wire", "reg", "logic"):
        position += 1
    if position < len(statement) and statement[position] == "[":
        close = statement.index("]", position)
        high, low = int(statement[position + 1]), int(statement[close - 1])
        width = abs(high - low) + 1
        position = close + 1
    for name in statement[position:]:
        if name != ",":
            ports[name.lstrip("\\")] = (direction, width)


def read_instance(statement):
    cell = statement[0].lstrip("\\")
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
    name = statement[position].lstrip("\\")
    position += 1
    if statement[position] != "(" or statement[-1] != ")":
        raise NetlistError(f"cannot read the instance statement '{' '.join(statement[:6])} ...'")
    pins = {}
    body = statement[position + 1:-1]
    item = 0
    while item < len(body):
        if body[item] == ",":
            item += 1
            continue
        if body[item] != "." or body[item + 2] != "(":
            raise NetlistError(f"instance {name} ({cell}) has a connection by order")
        pin = body[item + 1]
        depth = 0
        end = item + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = net_names(body[item + 3:end])
        item = end + 1
    return name, cell, pins


# TRACING
def drivers_of(instances, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise NetlistError(f"cell {cell} of {name} is in no LEF")
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                for net in nets:
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
    return drivers


def single_net(instances, name, pin):
    nets = instances[name][1].get(pin, [])
    if len(nets) != 1:
        raise NetlistError(f"{name} pin {pin} is not connected to one net")
    return nets[0]


def source_of(net, drivers, aliases):
    seen = set()
    while net in aliases and net not in drivers:
        if net in seen:
            raise NetlistError(f"assignments loop at {net}")
        seen.add(net)
        net = aliases[net]
    return net


def clock_of(flop, instances, drivers, aliases, ports):
    net = single_net(instances, flop, "CLK")
    for _ in range(64):
        net = source_of(net, drivers, aliases)
        if net in ports and ports[net][0] == "input":
            return net
        if net not in drivers:
            return f"undriven {net}"
        name, _ = drivers[net]
        cell = instances[name][0]
        if CLOCK_GATE.match(cell):
            net = single_net(instances, name, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = single_net(instances, name, "A")
        else:
            return f"{cell} {name}"
    return "no port within 64 cells"


def trace_chain(index, ports, instances, drivers, aliases):
    """Follow scan_out[index] back to its scan input; return the flops in shift order and the inversions."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        net = source_of(net, drivers, aliases)
        if net in seen:
            raise NetlistError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != f"scan_in[{index}]":
                    raise NetlistError(f"chain {index} starts at {net}")
                break
            raise NetlistError(f"chain {index} stops at net {net}, which nothing drives")
        name, pin = drivers[net]
        cell = instances[name][0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = single_net(instances, name, "SI")
        elif BUFFER.match(cell):
            net = single_net(instances, name, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = single_net(instances, name, "A")
        else:
            raise NetlistError(f"chain {index} passes through {cell} {name} pin {pin}")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", type=Path, required=True, help="chain table (tab-separated)")
    parser.add_argument("--include", type=Path, required=True, help="SystemVerilog include for the shift bench")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lef)
    ports, instances, aliases = read_netlist(arguments.netlist, arguments.top)
    drivers = drivers_of(instances, outputs)
    if "scan_out" not in ports or "scan_in" not in ports:
        raise NetlistError("the top module has no scan_in or scan_out port")
    count = ports["scan_out"][1]
    if ports["scan_in"][1] != count:
        raise NetlistError(f"scan_in has {ports['scan_in'][1]} bits and scan_out {count}")

    chains = []
    placed = {}
    for index in range(count):
        flops, inversions = trace_chain(index, ports, instances, drivers, aliases)
        if not flops:
            raise NetlistError(f"chain {index} holds no flop")
        clocks = sorted({clock_of(flop, instances, drivers, aliases, ports) for flop in flops})
        if len(clocks) != 1:
            raise NetlistError(f"chain {index} mixes clocks: {', '.join(clocks)}")
        for flop in flops:
            if flop in placed:
                raise NetlistError(f"{flop} is on chains {placed[flop]} and {index}")
            placed[flop] = index
        chains.append((index, clocks[0], flops, inversions))

    # Spare flops stay off the chains with SI and SE tied low, until a
    # metal-only change takes one into use.
    def tied_low(name, pin):
        net = source_of(single_net(instances, name, pin), drivers, aliases)
        return net in drivers and instances[drivers[net][0]][0].startswith("TIELO")

    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    spares = [name for name in scan_flops
              if name.startswith("spare_") and name not in placed and tied_low(name, "SI") and tied_low(name, "SE")]
    unchained = [name for name in scan_flops if name not in placed and name not in spares]
    plain_flops = sorted(name for name, (cell, _) in instances.items() if PLAIN_FLOP.match(cell))

    with open(arguments.table, "w") as handle:
        handle.write("chain\tclock\tlength\tinversions\tfirst\tlast\n")
        for index, clock, flops, inversions in chains:
            handle.write(f"{index}\t{clock}\t{len(flops)}\t{inversions}\t{flops[0]}\t{flops[-1]}\n")

    lengths = ", ".join(str(len(flops)) for _, _, flops, _ in chains)
    inverting = ", ".join(str(inversions % 2) for _, _, _, inversions in chains)
    with open(arguments.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverting}}};\n")

    for index, clock, flops, inversions in chains:
        print(f"chain {index:2d} {clock:<12} {len(flops):5d} flops {inversions:5d} inversions")
    print(f"scan flops {len(scan_flops)}, on chains {len(placed)}, spare flops tied off the chains {len(spares)}, "
          f"other flops {len(plain_flops)}")
    for name in plain_flops:
        print(f"not scanned {instances[name][0]} {name}")
    if unchained:
        for name in unchained[:20]:
            print(f"FAIL: scan flop {name} is on no chain")
        raise NetlistError(f"{len(unchained)} scan flops are on no chain")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)
