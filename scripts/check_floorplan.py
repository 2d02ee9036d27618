#!/usr/bin/env python3
"""Holds a DEF of batik_pifo and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
ASPECT = 1.5
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
OUTLINE_TOLERANCE = 0.005
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 0.5

# The placed design's forecast of the routed figure is an estimate, held to
# a wider band; the routed design itself is held to the target's.
FORECAST_TOLERANCE = 2.0
CORNER_WINDOW = 40.0
REGISTER_WINDOW = 40.0
CORE_CHAINS = 16
MAX_ENABLE_FANOUT = 32
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}
SUPPLY_STRAP_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYERS = {"M8", "M9"}
MACRO_STRAP_LAYERS = {"M5", "M6"}
MACRO_ORIENTATIONS = {"N", "FN"}
SITE = 0.054
ROW = 0.27
M4_PITCH = 0.048

# The register files' obstructions cover the whole macro on M1 to M3, so
# neighbours keep that spacing or more between them.
MACRO_SPACING = 0.018

# Room in front of a macro's pin edge for hold buffers, in BUFx2 cells an
# input. A gap behind a macro is either closed or leaves rows at least one
# M9 pitch wide, so that they reach a stacked via of each supply.
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
HOLD_ROOM_PER_INPUT = 5
BACK_ROW_MIN = 4.32
TAP_REACH = 30.0

# Growth from the placed design to the routed one: hold buffers on every SRAM
# input net that is not tied, a clock buffer for every 20 clock pins, and
# timing repair after the tree and routing.
HOLD_BUFFERS_PER_NET = 2.5
CLOCK_BUFFER = "BUFx8_ASAP7_75t_L"
CLOCK_PINS_PER_BUFFER = 20
REPAIR_SHARE = 0.05

# SPARES
SPARE_ROLES = {
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "inv_0": "INVx1", "inv_1": "INVx1", "aoi22": "AOI22x1", "oai22": "OAI22x1", "buf": "BUFx2", "tielo": "TIELOx1",
}
SPARE_FLOP_ROLES = {"flop": "SDFHx1", "xor2": "XOR2x1"}
SPARE_UNITS = ["enqueue", "arbiter", "level1", "level2", "level3", "refill", "dequeue", "rank", "access", "regs",
               "crossings"]
SPARE_FABRIC_UNITS = {"regs"}
SPARE_VT_SUFFIX = r"_ASAP7_75t_[LR]"
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_(\d+)_([a-z0-9_]+)$")
CLUSTER_SPAN = 10.0
REVISION_BITS = 4
REVISION_SPAN = 5.0

PIN_GROUPS = [
    ("enqueue", r"enq_", "west", "west"),
    ("dequeue request", r"deq_req_", "notch_west", "north_beside_notch"),
    ("dequeue result", r"deq_rsp_", "notch_south", "east_beside_notch"),
    ("core clock and reset", r"core_(clk|rst_n)$", "notch_south", "north_beside_notch"),
    ("AHB-Lite", r"ahb_", "south", "south"),
    ("fabric clock and reset", r"fabric_(clk|rst_n)$", "south", "south"),
    ("test", r"(scan_en|test_mode|scan_in|scan_out)", "south", "south"),
]


class Report:
    def __init__(self):
        self.failed = False

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed = True

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
    return masters


# DEF
def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((site, int(x) / dbu, int(y) / dbu, int(x) / dbu + int(count) * int(step) / dbu))

    design["components"] = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for entry in sections(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pin = {"net": net, "use": use.group(1) if use else "SIGNAL", "layer": None, "rect": None}
        if layer and place:
            px, py = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            pin["layer"] = layer.group(1)
            pin["rect"] = ((px + x0) / dbu, (py + y0) / dbu, (px + x1) / dbu, (py + y1) / dbu)
        design["pins"][name] = pin

    design["supply_wires"] = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\)|(\S+))",
                             sections(text, "SPECIALNETS")):
        layer, width, shape, start, end, via = match.groups()
        is_via = via is not None
        first = start.split()
        points = [first, [a if a != "*" else b for a, b in zip(end.split(), first)] if end else first]
        span = tuple(int(value) / dbu for value in (*points[0], *points[1]))
        design["supply_wires"].append((layer, int(width), shape, is_via, span))

    design["nets"] = {}
    design["signal_layers"] = set()
    for entry in sections(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", rest):
            design["signal_layers"].add(layer)
    return design


def plain(name):
    return name.replace("\\", "")


# SETTINGS
def read_settings(flow_dir):
    settings = {}
    with open(os.path.join(flow_dir, "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    with open(os.path.join(flow_dir, "pdn.tcl")) as handle:
        pdn = handle.read()
    macro_grids = set(re.findall(r"define_pdn_grid\b[^\n]*-name\s+(\S+)[^\n]*-macro\b", pdn))
    settings["strap_layers"] = set()
    settings["macro_strap_layers"] = set()
    for grid, layer in re.findall(r"add_pdn_stripe\b[^\n]*-grid\s+(\S+)[^\n]*-layer\s+(\S+)", pdn):
        settings["macro_strap_layers" if grid in macro_grids else "strap_layers"].add(layer)
    settings["grid_pin_layers"] = set()
    for pins in re.findall(r"define_pdn_grid\b[^\n]*-pins\s+(\{[^}]*\}|\S+)", pdn):
        settings["grid_pin_layers"].update(pins.strip("{}").split())
    return settings


# CHECKS
def outline(design, report):
    die = design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    ok = len(die) == 6 and len(inner) == 1
    report.check("outline", ok, f"die polygon of {len(die)} vertices, {width:.3f} x {height:.3f} um")
    if not ok:
        return None
    notch_x, notch_y = inner[0]
    north_east = (max(xs), max(ys)) not in die
    share_w = (max(xs) - notch_x) / width
    share_h = (max(ys) - notch_y) / height
    ok = (north_east and abs(width / height - ASPECT) <= ASPECT * OUTLINE_TOLERANCE
          and abs(share_w - NOTCH_WIDTH_SHARE) <= OUTLINE_TOLERANCE
          and abs(share_h - NOTCH_HEIGHT_SHARE) <= OUTLINE_TOLERANCE)
    report.check("notch", ok, f"aspect {width / height:.4f}, north-east notch {share_w:.4f} W x {share_h:.4f} H")
    return notch_x, notch_y, width, height


def core_of(design, geometry):
    notch_x, notch_y, width, height = geometry
    rows = design["rows"]
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[3] for row in rows)
    y1 = max(row[2] for row in rows) + ROW
    margin = width - x1
    core = {"x0": x0, "y0": y0, "x1": x1, "y1": y1,
            "notch_x": notch_x - margin, "notch_y": notch_y - margin}
    core["area"] = (x1 - x0) * (y1 - y0) - (x1 - core["notch_x"]) * (y1 - core["notch_y"])
    return core


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def is_macro(masters, component):
    return masters[component["master"]]["class"].startswith("BLOCK")


def area_of(masters, name):
    width, height = masters[name]["size"]
    return width * height


def sram_inputs(design, masters):
    """Input pins of the macros, clocks left out, by net; nets driven by tie cells are left out too."""
    components = design["components"]
    found = {}
    for net, terms in design["nets"].items():
        inputs = [(component, pin) for component, pin in terms
                  if component != "PIN" and is_macro(masters, components[component])
                  and masters[components[component]["master"]]["pins"].get(pin) == "INPUT" and "clk" not in pin]
        if not inputs:
            continue
        drivers = [components[component]["master"] for component, pin in terms
                   if component != "PIN" and masters[components[component]["master"]]["pins"].get(pin) == "OUTPUT"]
        if any(master.startswith("TIE") for master in drivers):
            continue
        found[net] = inputs
    return found


def utilization(design, masters, core, stage, report):
    cells = macro_area = taps = 0.0
    clock_pins = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
            clock_pins += sum(1 for pin in master["pins"] if "clk" in pin)
            continue
        cells += area
        if master["class"].startswith("CORE WELLTAP") or component["master"].startswith("TAPCELL"):
            taps += area
        elif "CLK" in master["pins"]:
            clock_pins += 1

    share = 100.0 * (cells + macro_area) / core["area"]
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    target = f"target {UTILIZATION_TARGET:.1f} +/- {UTILIZATION_TOLERANCE:.1f}"
    measured = (f"{share:.1f}% of the L-shaped core ({cells:.0f} um2 of cells and taps, "
                f"{macro_area:.0f} of macros, core {core['area']:.0f})")
    if stage == "routed":
        report.check("utilization", low <= share <= high, f"{measured}, {target}")
        return
    report.note("utilization", f"{measured} on the {stage} design")
    if stage == "floorplan":
        return

    nets = len(sram_inputs(design, masters))
    hold = nets * HOLD_BUFFERS_PER_NET * area_of(masters, HOLD_BUFFER)
    clock = -(-clock_pins // CLOCK_PINS_PER_BUFFER) * area_of(masters, CLOCK_BUFFER)
    repair = REPAIR_SHARE * (cells - taps)
    expected = 100.0 * (cells + macro_area + hold + clock + repair) / core["area"]
    low = UTILIZATION_TARGET - FORECAST_TOLERANCE
    high = UTILIZATION_TARGET + FORECAST_TOLERANCE
    target = f"forecast band {UTILIZATION_TARGET:.1f} +/- {FORECAST_TOLERANCE:.1f}"
    report.check("utilization when routed", low <= expected <= high,
                 f"{expected:.1f}% expected: hold buffers on {nets} SRAM input nets {hold:.0f} um2, "
                 f"clock tree for {clock_pins} clock pins {clock:.0f} um2, repair {repair:.0f} um2; {target}")


def macros(design, masters, core, settings, report):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    placed = {name: component for name, component in design["components"].items() if is_macro(masters, component)}
    report.check("macro count", len(placed) == 44, f"{len(placed)} macros")

    bad_orient = [plain(name) for name, c in placed.items() if c["orient"] not in MACRO_ORIENTATIONS]
    report.check("macro orientation", not bad_orient,
                 "all R0 or MY" if not bad_orient else f"{len(bad_orient)} not R0 or MY, such as {bad_orient[0]}")

    def off_grid(value, step):
        units = round(value * 1000)
        return units % round(step * 1000) != 0

    bad_grid = [plain(name) for name, c in placed.items()
                if c["status"] != "FIXED" or off_grid(c["x"] - core["x0"], SITE)
                or off_grid(c["y"] - core["y0"], ROW) or off_grid(c["y"], M4_PITCH)]
    report.check("macro grid", not bad_grid,
                 "fixed, on the site and row grid, pins on M4 tracks" if not bad_grid
                 else f"{len(bad_grid)} off, such as {bad_grid[0]}")

    boxes = {name: box(c, masters) for name, c in placed.items()}
    close = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        ax0, ay0, ax1, ay1 = boxes[first]
        for second in names[index + 1:]:
            bx0, by0, bx1, by1 = boxes[second]
            gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)
            if gap < MACRO_SPACING - 1e-6:
                close.append((gap, plain(first), plain(second)))
    close.sort()
    report.check("macro spacing", not close,
                 f"every two macros at least {MACRO_SPACING} um apart" if not close
                 else f"{len(close)} pairs closer than {MACRO_SPACING} um, such as {close[0][1]} and "
                      f"{close[0][2]} ({close[0][0]:.3f} um)")

    pin_side = {name: "west" if c["orient"] == "N" else "east" for name, c in placed.items()}

    def east_edge(top):
        return core["notch_x"] if top > core["notch_y"] + 1e-6 else core["x1"]

    def facing(name, side):
        """Distance from the macro's edge on this side to the next macro or the core's edge, and that macro."""
        x0, y0, x1, y1 = boxes[name]
        if side == "west":
            best, other_name = x0 - core["x0"], None
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != name and oy0 < y1 and oy1 > y0 and ox1 <= x0 + 1e-6 and x0 - ox1 < best:
                    best, other_name = x0 - ox1, other
        else:
            best, other_name = east_edge(y1) - x1, None
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != name and oy0 < y1 and oy1 > y0 and ox0 >= x1 - 1e-6 and ox0 - x1 < best:
                    best, other_name = ox0 - x1, other
        return best, other_name

    # Room for hold buffers in front of each pin edge, shared with a macro
    # that faces the same channel.
    inputs = defaultdict(int)
    for terms in sram_inputs(design, masters).values():
        for component, _ in terms:
            inputs[component] += 1
    buffer_area = area_of(masters, HOLD_BUFFER)
    tight = []
    for name in placed:
        side = pin_side[name]
        gap, other = facing(name, side)
        rows = max(0.0, gap - halo_x - (halo_x if other else 0.0))
        if other and pin_side[other] != side:
            rows /= 2
        room = rows * (boxes[name][3] - boxes[name][1])
        need = HOLD_ROOM_PER_INPUT * inputs[name] * buffer_area
        tight.append((room / need if need else float("inf"), room, need, plain(name), rows))
    tight.sort()
    ratio, room, need, name, rows = tight[0]
    short = sum(1 for entry in tight if entry[0] < 1.0)
    summary = (f"every pin edge has room for {HOLD_ROOM_PER_INPUT} hold buffers an input" if not short
               else f"{short} pin edges lack room for {HOLD_ROOM_PER_INPUT} hold buffers an input")
    report.check("macro channels", not short,
                 f"{summary}; the least, {name}, {room:.0f} um2 for {need:.0f} needed in {rows:.2f} um of rows")

    closed = 2 * halo_x + 0.1
    narrow_back = []
    for name in placed:
        back = facing(name, "east" if pin_side[name] == "west" else "west")[0]
        if closed < back < 2 * halo_x + BACK_ROW_MIN:
            narrow_back.append(f"{plain(name)} ({back:.2f} um)")
    report.check("macro backs", not narrow_back,
                 f"every back abuts or leaves rows of at least {BACK_ROW_MIN} um" if not narrow_back
                 else f"{len(narrow_back)} leave slivers of rows, such as {narrow_back[0]}")

    outside = []
    for name, (x0, y0, x1, y1) in boxes.items():
        inside = x0 >= core["x0"] - 1e-6 and y0 >= core["y0"] - 1e-6 and x1 <= east_edge(y1) + 1e-6 \
            and y1 <= core["y1"] + 1e-6
        if not inside:
            outside.append(plain(name))
    report.check("macros inside the core", not outside,
                 "all inside the L-shaped core" if not outside else f"outside: {outside[0]}")

    # REGIONS BY DATA FLOW
    corner = (core["notch_x"], core["notch_y"])

    def to_corner(name):
        x0, y0, x1, y1 = boxes[name]
        dx = max(x0 - corner[0], 0.0, corner[0] - x1)
        dy = max(y0 - corner[1], 0.0, corner[1] - y1)
        return (dx * dx + dy * dy) ** 0.5

    def group(pattern):
        return [n for n in placed if re.match(pattern, plain(n))]

    table = group(r"u_rank[./]u_table[./]")
    table_ok = len(table) == 16 and all(boxes[n][2] <= core["notch_x"] + 1e-6
                                         and (boxes[n][1] + boxes[n][3]) / 2 >= core["notch_y"] for n in table)
    report.check("flow table region", table_ok, f"{len(table)} flow-table macros in the west arm's north band"
                 if table_ok else "flow-table macros outside the west arm's north band")

    level3 = group(r"u_tree[./]u_level3[./]")
    arm = [n for n in level3 if boxes[n][0] >= core["notch_x"] - 1e-6 and boxes[n][3] <= core["notch_y"] + 1e-6]
    near = [n for n in level3 if n not in arm and to_corner(n) <= CORNER_WINDOW]
    level3_ok = len(level3) == 16 and len(arm) + len(near) == 16
    report.check("level-3 region", level3_ok,
                 f"{len(arm)} under the notch, {len(near)} within {CORNER_WINDOW:.0f} um of the inner corner")

    # Level 1 stands between the corner and level 2, so that each level's
    # logic lies next to the one above it.
    level1 = group(r"u_tree[./]u_level1[./]")
    level2 = group(r"u_tree[./]u_level2[./]")
    south_west = all(boxes[n][2] <= core["notch_x"] + 1e-6 and boxes[n][3] <= core["notch_y"] + 1e-6
                     for n in level1 + level2)
    if len(level1) == 7 and len(level2) == 5:
        level1_far = max(core["notch_x"] - boxes[n][2] for n in level1)
        level2_near = min(core["notch_x"] - boxes[n][2] for n in level2)
        report.check("levels 1 and 2 region", south_west and level1_far < level2_near,
                     f"west of the inner corner under the north band, level 1 within {level1_far:.0f} um "
                     f"of the corner line, level 2 from {level2_near:.0f} um")
    else:
        report.check("levels 1 and 2 region", False, f"{len(level1)} level-1 and {len(level2)} level-2 macros")

    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith(("BLOCK", "CORE WELLTAP", "CORE SPACER")) or component["x"] is None:
            continue
        cx0, cy0, cx1, cy1 = box(component, masters)
        for mx0, my0, mx1, my1 in boxes.values():
            if cx0 < mx1 + halo_x - 1e-6 and cx1 > mx0 - halo_x + 1e-6 \
                    and cy0 < my1 + halo_y - 1e-6 and cy1 > my0 - halo_y + 1e-6:
                intruders.append(plain(name))
                break
    report.check("macro halos", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders
                 else f"{len(intruders)} cells in halos, such as {intruders[0]}")


def taps(design, masters, report):
    tap_x = defaultdict(list)
    cells = defaultdict(list)
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["x"] is None or component["status"] == "UNPLACED":
            continue
        row = round(component["y"] * 1000)
        if master["class"].startswith("CORE WELLTAP") or component["master"].startswith("TAPCELL"):
            tap_x[row].append(component["x"] + master["size"][0] / 2)
        elif master["class"] == "CORE":
            cells[row].append((component["x"], component["x"] + master["size"][0], name))
    far = []
    for row, members in cells.items():
        reach = sorted(tap_x.get(row, []))
        for x0, x1, name in members:
            nearest = min((max(x0 - tap, tap - x1, 0.0) for tap in reach), default=float("inf"))
            if nearest > TAP_REACH:
                far.append(f"{plain(name)} ({nearest:.1f} um)")
    placed = sum(len(members) for members in cells.values())
    report.check("tap reach", placed > 0 and not far,
                 f"every cell within {TAP_REACH:.0f} um of a tap in its row, narrow channel rows included"
                 if placed and not far else f"{len(far)} cells farther, such as {far[0]}" if far else "no placed cells")


def register_block(design, masters, report):
    points = [(c["x"], c["y"]) for name, c in design["components"].items()
              if re.match(r"u_regs[./]", plain(name)) and "CLK" in masters[c["master"]]["pins"] and c["x"] is not None]
    ahb_x = [(pin["rect"][0] + pin["rect"][2]) / 2 for name, pin in design["pins"].items()
             if name.startswith("ahb_") and pin["rect"]]
    if not points or not ahb_x:
        report.check("register block", False, "no placed register-block flops or no AHB-Lite pins")
        return
    x = sum(x for x, _ in points) / len(points)
    y = sum(y for _, y in points) / len(points)
    ok = min(ahb_x) - REGISTER_WINDOW <= x <= max(ahb_x) + REGISTER_WINDOW and y <= REGISTER_WINDOW
    report.check("register block", ok,
                 f"its flops' centre ({x:.0f}, {y:.0f}) lies within {REGISTER_WINDOW:.0f} um of the AHB-Lite pins, "
                 f"x {min(ahb_x):.0f} to {max(ahb_x):.0f} on the south edge" if ok
                 else f"its flops' centre ({x:.0f}, {y:.0f}) lies farther than {REGISTER_WINDOW:.0f} um from the "
                 f"AHB-Lite pins, x {min(ahb_x):.0f} to {max(ahb_x):.0f} on the south edge")


def pins(design, geometry, settings, report):
    notch_x, notch_y, width, height = geometry
    eps = 1e-3
    vertical = settings.get("IO_PLACER_H", "M4")
    horizontal = settings.get("IO_PLACER_V", "M5")
    edge_test = {
        "west": lambda r: abs(r[0]) < eps and r[3] <= height,
        "notch_west": lambda r: abs(r[2] - notch_x) < eps and notch_y <= r[1] and r[3] <= notch_y + CORNER_WINDOW,
        "notch_south": lambda r: abs(r[3] - notch_y) < eps and notch_x <= r[0] and r[2] <= notch_x + CORNER_WINDOW,
        "north_beside_notch": lambda r: abs(r[3] - height) < eps and notch_x - CORNER_WINDOW <= r[0]
        and r[2] <= notch_x,
        "east_beside_notch": lambda r: abs(r[2] - width) < eps and notch_y - CORNER_WINDOW <= r[1]
        and r[3] <= notch_y,
        "south": lambda r: abs(r[1]) < eps and r[2] <= notch_x,
    }
    edge_layer = {"west": vertical, "notch_west": vertical, "notch_south": horizontal,
                  "north_beside_notch": horizontal, "east_beside_notch": vertical, "south": horizontal}

    # With PNR_NOTCH_PINS at 0, from the make command line or the flow's
    # settings, the notch's pins stand on the outer edges beside it.
    notch_pins = os.environ.get("PNR_NOTCH_PINS", "").strip() or settings.get("PNR_NOTCH_PINS", "1").strip()
    on_notch = notch_pins == "1"
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK", "RESET")}
    grouped = set()
    corner_distances = []
    for label, pattern, notch_edge, outer_edge in PIN_GROUPS:
        edge = notch_edge if on_notch else outer_edge
        members = [name for name in signal if re.match(pattern, name)]
        grouped.update(members)
        wrong = [name for name in members if signal[name]["rect"] is None
                 or not edge_test[edge](signal[name]["rect"]) or signal[name]["layer"] != edge_layer[edge]]
        report.check(f"pins {label}", members and not wrong,
                     f"{len(members)} on the {edge.replace('_', ' ')} edge on {edge_layer[edge]}" if not wrong
                     else f"{len(wrong)} of {len(members)} off the {edge.replace('_', ' ')} edge, such as {wrong[0]}")
        if notch_edge.startswith("notch"):
            for name in members:
                r = signal[name]["rect"]
                if r:
                    corner_distances.append(abs((r[0] + r[2]) / 2 - notch_x) + abs((r[1] + r[3]) / 2 - notch_y))
    stray = sorted(set(signal) - grouped)
    report.check("pins accounted", not stray, "every port has an edge" if not stray else f"no edge for {stray[0]}")
    if corner_distances:
        report.note("pins near the inner corner",
                    f"dequeue, core clock and reset pins {min(corner_distances):.0f} to {max(corner_distances):.0f} um "
                    f"from the inner corner, the specification asks {CORNER_WINDOW:.0f}")

    test_x = [signal[n]["rect"][2] for n in signal if re.match(PIN_GROUPS[-1][1], n) and signal[n]["rect"]]
    ahb_x = [signal[n]["rect"][0] for n in signal if n.startswith(("ahb_", "fabric_")) and signal[n]["rect"]]
    west_end = bool(test_x) and bool(ahb_x) and max(test_x) < min(ahb_x)
    report.check("test pins at the west end", west_end,
                 "west of every AHB-Lite pin" if west_end else "test pins mixed with the AHB-Lite pins")


def layers(design, masters, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    report.check("signal layer settings", ok, f"routing layers {low} to {high}")
    routed = design["signal_layers"] - set(SIGNAL_LAYERS)
    report.check("signal wires", not routed,
                 "none above M7" if not routed else f"signal wires on {sorted(routed)}")
    pins_high = {pin["layer"] for pin in design["pins"].values()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS}
    report.check("signal pins", not pins_high, "all on M1 to M7" if not pins_high else f"pins on {sorted(pins_high)}")

    strap_layers = settings["strap_layers"]
    macro_layers = settings["macro_strap_layers"]
    ok = strap_layers and strap_layers <= SUPPLY_WIRE_LAYERS and macro_layers <= MACRO_STRAP_LAYERS \
        and settings["grid_pin_layers"] <= SUPPLY_PIN_LAYERS
    report.check("supply settings", bool(ok),
                 f"straps on {sorted(strap_layers)}, over macros on {sorted(macro_layers)}, "
                 f"grid pins on {sorted(settings['grid_pin_layers'])}")

    # Straps on M5 and M6 belong to the macros' own grid, so they must stay
    # over a macro and leave those layers to signals everywhere else. An M6
    # strap may run on into the halo, onto an M9 strap across the macro edge.
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macro_boxes = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
                   for x0, y0, x1, y1 in (box(c, masters) for c in design["components"].values()
                                          if is_macro(masters, c))]
    strays = []
    wires = set()
    for layer, width, shape, is_via, span in design["supply_wires"]:
        if is_via or shape not in ("STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE"):
            continue
        if layer in MACRO_STRAP_LAYERS:
            x0, y0, x1, y1 = span
            inside = any(bx0 <= min(x0, x1) and max(x0, x1) <= bx1 and by0 <= min(y0, y1) and max(y0, y1) <= by1
                         for bx0, by0, bx1, by1 in macro_boxes)
            if not inside:
                strays.append(f"{layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
            continue
        wires.add(layer)
    report.check("macro straps", not strays,
                 "every M5 and M6 strap over a macro or its halo" if not strays
                 else f"{len(strays)} M5 or M6 straps beyond the macros' halos, such as {strays[0]}")
    ok = bool(wires) and wires <= SUPPLY_WIRE_LAYERS and SUPPLY_STRAP_LAYERS <= wires
    report.check("supply wires", ok, f"straps and rails on {sorted(wires)}, else only stacked vias; "
                 f"straps on {' and '.join(sorted(SUPPLY_STRAP_LAYERS))} required")
    supply_pins = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    ok = bool(supply_pins) and supply_pins <= SUPPLY_PIN_LAYERS
    report.check("supply pins", ok, f"on {sorted(supply_pins)}")


# CONNECTIVITY
def connections(design, masters):
    components = design["components"]
    links = {"loads": defaultdict(list), "driver": {}, "pin_net": {}, "port_loads": defaultdict(list)}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            links["pin_net"][(component, pin)] = net
            if component == "PIN":
                links["port_loads"][net].append(pin)
                continue
            direction = masters[components[component]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                links["driver"][net] = (component, pin)
            else:
                links["loads"][net].append((component, pin))
    return links


def is_repeater(design, component):
    return re.match(r"(BUF|INV|HB)", design["components"][component]["master"]) is not None


def clock_port(design, links, net):
    """The clock port whose tree drives a net, through buffers, inverters and clock gates."""
    for _ in range(32):
        for port in links["port_loads"][net]:
            if port in ("core_clk", "fabric_clk"):
                return port
        if net not in links["driver"]:
            return None
        component, _ = links["driver"][net]
        master = design["components"][component]["master"]
        pin = "CLK" if master.startswith("ICG") else "A" if is_repeater(design, component) else None
        if pin is None or (component, pin) not in links["pin_net"]:
            return None
        net = links["pin_net"][(component, pin)]
    return None


def is_spare(name):
    return plain(name).startswith("spare_")


def scan(design, masters, stage, report):
    components = design["components"]
    links = connections(design, masters)
    loads, driver, pin_net, port_loads = (links[key] for key in ("loads", "driver", "pin_net", "port_loads"))

    # Spare flops are tied and stand in no chain, so the chain and enable
    # checks leave them out. Their own pins are held by the spare checks.
    scan_flops = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    flops = [name for name in scan_flops if not is_spare(name)]
    spare_flops = len(scan_flops) - len(flops)
    left_out = f", {spare_flops} spare flops left out" if spare_flops else ""
    stitched = [name for name in flops if (name, "SI") in pin_net]
    if stage == "floorplan":
        report.check("scan flops", bool(flops) and not stitched,
                     f"{len(flops)} scan flops, chains not stitched yet at the floorplan{left_out}")
        return
    report.check("scan flops stitched", bool(flops) and len(stitched) == len(flops),
                 f"{len(stitched)} of {len(flops)} scan flops have SI connected{left_out}")

    def successors(net):
        """SI pins and scan output ports reached from a net through buffers and inverters."""
        found = []
        for component, pin in loads[net]:
            if pin == "SI":
                found.append(component)
            elif is_repeater(design, component):
                out = pin_net.get((component, "Y"))
                if out:
                    found.extend(successors(out))
        for port in port_loads[net]:
            if port.startswith("scan_out"):
                found.append("PIN:" + port)
        return found

    ports = {name: pin["net"] for name, pin in design["pins"].items()}
    chains = []
    problems = []
    for index in range(CORE_CHAINS + 1):
        start = ports.get(f"scan_in[{index}]")
        chain = []
        reached = successors(start) if start else []
        while len(reached) == 1 and not reached[0].startswith("PIN:") and len(chain) <= len(flops):
            chain.append(reached[0])
            reached = successors(pin_net.get((reached[0], "QN"), ""))
        if reached != [f"PIN:scan_out[{index}]"]:
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        chains.append(chain)
    in_chains = [flop for chain in chains for flop in chain]
    chained_spares = [plain(flop) for flop in in_chains if is_spare(flop)]
    if chained_spares:
        problems.append(f"spare flop {chained_spares[0]} stands in a chain")
    if len(set(in_chains)) != len(in_chains) or set(in_chains) != set(flops):
        problems.append(f"{len(set(in_chains))} of {len(flops)} scan flops in chains")
    report.check("scan chains", not problems,
                 f"{CORE_CHAINS + 1} chains, scan_in[i] to scan_out[i], every scan flop once{left_out}"
                 if not problems else problems[0])

    domains = []
    for index, chain in enumerate(chains):
        want = "fabric_clk" if index == CORE_CHAINS else "core_clk"
        stray = [flop for flop in chain if clock_port(design, links, pin_net.get((flop, "CLK"), "")) != want]
        if stray:
            domains.append(f"chain {index} holds {plain(stray[0])}, not on {want}")
    report.check("scan domains", not domains,
                 f"chains 0 to {CORE_CHAINS - 1} on core_clk, chain {CORE_CHAINS} on fabric_clk"
                 if not domains else domains[0])

    lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
    report.check("scan balance", lengths and max(lengths) - min(lengths) <= 1,
                 f"core chains of {min(lengths)} to {max(lengths)} flops, fabric chain of {len(chains[-1])}")

    ends = [plain(chain[-1]) for chain in chains if chain and "first_stage" in plain(chain[-1])]
    report.check("scan chain ends", not ends,
                 "no chain ends on a synchronizer's first stage" if not ends else f"a chain ends on {ends[0]}")

    enable = ports.get("scan_en")
    direct = [c for c, pin in loads.get(enable, []) if pin == "SE" and c in flops]
    fanout = max((len(loads[net]) for net in loads
                  if any(pin == "SE" and not is_spare(c) for c, pin in loads[net]) and net != enable), default=0)
    unreached = []
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        for _ in range(8):
            if net == enable or net is None or net not in driver:
                break
            component, _ = driver[net]
            net = pin_net.get((component, "A")) if is_repeater(design, component) else None
        if net != enable:
            unreached.append(plain(flop))
    ok = not direct and not unreached and fanout <= MAX_ENABLE_FANOUT
    report.check("scan enable tree", ok,
                 f"every SE behind buffers from scan_en, largest fanout {fanout}{left_out}" if ok
                 else f"{len(direct)} SE on the port, {len(unreached)} not reached, largest fanout {fanout}")


# SPARE CELLS
def center(component, masters):
    x0, y0, x1, y1 = box(component, masters)
    return (x0 + x1) / 2, (y0 + y1) / 2


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


def spares(design, masters, settings, reach, report):
    components = design["components"]
    links = connections(design, masters)
    pin_net = links["pin_net"]
    nets = design["nets"]

    def is_open(name, pin):
        net = pin_net.get((name, pin))
        return net is None or nets[net] == [(name, pin)]

    # MIX
    clusters = defaultdict(dict)
    units = defaultdict(set)
    revision = {}
    unnamed = []
    for name in sorted(components, key=plain):
        if not is_spare(name):
            continue
        label = plain(name)
        tie = re.fullmatch(r"spare_revision_(\d+)_tiehi", label)
        match = SPARE_NAME.fullmatch(label)
        if tie:
            revision[int(tie.group(1))] = name
        elif match and match.group(3) in {**SPARE_ROLES, **SPARE_FLOP_ROLES}:
            unit, number, role = match.groups()
            clusters[int(number)][role] = name
            units[int(number)].add(unit)
        else:
            unnamed.append(label)

    problems = [f"{label} fits no spare name" for label in unnamed]
    for number in sorted(clusters):
        if len(units[number]) > 1:
            problems.append(f"cluster {number} is named for {' and '.join(sorted(units[number]))}")
        stray = sorted(units[number] - set(SPARE_UNITS))
        if stray:
            problems.append(f"cluster {number} names no known unit ({stray[0]})")
    gaps = sorted(set(range(max(clusters, default=-1) + 1)) - set(clusters))
    if gaps:
        problems.append(f"cluster numbers skip {gaps[0]}")
    roles = defaultdict(int)
    by_master = defaultdict(int)
    with_flop = 0
    for number, members in sorted(clusters.items()):
        want = dict(SPARE_ROLES, **(SPARE_FLOP_ROLES if number % 2 == 0 else {}))
        with_flop += "flop" in members
        for role in want:
            if role not in members:
                problems.append(f"cluster {number} lacks its {role}")
        for role, name in members.items():
            master = components[name]["master"]
            roles[role.split("_")[0]] += 1
            by_master[master] += 1
            if role not in want:
                problems.append(f"{plain(name)} is extra, cluster {number} has no {role}")
            elif not re.fullmatch(want[role] + SPARE_VT_SUFFIX, master):
                problems.append(f"{plain(name)} uses {master}, not {want[role]} LVT or RVT")
            if components[name]["x"] is None:
                problems.append(f"{plain(name)} is not placed")
    for name in revision.values():
        by_master[components[name]["master"]] += 1
    cells = sum(len(members) for members in clusters.values())
    kinds = list(dict.fromkeys(role.split("_")[0] for role in {**SPARE_ROLES, **SPARE_FLOP_ROLES}))
    mix = ", ".join(f"{roles[kind]} {kind}" for kind in kinds if roles[kind])
    report.check("spare mix", bool(clusters) and not problems,
                 f"{cells} cells in {len(clusters)} clusters, {with_flop} with a flop and {len(clusters) - with_flop} "
                 f"without: {mix}" if clusters and not problems
                 else problems[0] + (f" ({len(problems)} problems)" if len(problems) > 1 else "") if problems
                 else "no spare cells in the DEF")

    # TIES AND OUTPUTS
    expected = 0
    driven = 0
    off_tie = []
    outputs = []
    for number, members in sorted(clusters.items()):
        tielo = members.get("tielo")
        tie_net = pin_net.get((tielo, "L")) if tielo else None
        held = {(tielo, "L")}
        order = list(SPARE_ROLES) + list(SPARE_FLOP_ROLES)
        for role in sorted(members, key=lambda role: order.index(role)):
            name = members[role]
            driven += role != "tielo"
            for pin, direction in masters[components[name]["master"]]["pins"].items():
                if direction == "OUTPUT" and role != "tielo" and not is_open(name, pin):
                    outputs.append(f"{plain(name)} {pin} (on {plain(pin_net[(name, pin)])})")
                if direction != "INPUT" or pin == "CLK":
                    continue
                expected += 1
                held.add((name, pin))
                net = pin_net.get((name, pin))
                if tie_net is None:
                    off_tie.append(f"{plain(name)} {pin} (cluster {number} has no tie net)")
                elif net is None:
                    off_tie.append(f"{plain(name)} {pin} (open)")
                elif net != tie_net:
                    off_tie.append(f"{plain(name)} {pin} (on {plain(net)})")
        if tie_net:
            for component, pin in nets[tie_net]:
                if (component, pin) not in held:
                    off_tie.append(f"{plain(tie_net)} also holds {plain(component)} {pin}")
    report.check("spare ties", expected > 0 and not off_tie,
                 f"all {expected} spare inputs on their own cluster's tie net, nothing else on those nets"
                 if expected and not off_tie
                 else f"{len(off_tie)} faults on {expected} spare inputs, such as {off_tie[0]}" if off_tie
                 else "no spare inputs")
    report.check("spare outputs", driven > 0 and not outputs,
                 f"every output of {driven} spares open" if driven and not outputs
                 else f"{len(outputs)} spare outputs connected, such as {outputs[0]}" if outputs
                 else "no spare outputs")

    # FLOP CLOCKS
    def sinks(net):
        return sum(1 for component, pin in nets[net] if component != "PIN" and pin == "CLK")

    flops = {number: members["flop"] for number, members in clusters.items() if "flop" in members}
    spare_nets = {pin_net.get((name, "CLK")) for name in flops.values()}
    leaves = {net for net, terms in nets.items()
              if any(pin == "CLK" and component != "PIN" and not is_spare(component)
                     and components[component]["master"].startswith("SDFH") for component, pin in terms)}
    limit = max((sinks(net) for net in leaves - spare_nets), default=0)
    faults = []
    fullest = 0
    for number, name in sorted(flops.items()):
        want = "fabric_clk" if units[number] & SPARE_FABRIC_UNITS else "core_clk"
        net = pin_net.get((name, "CLK"))
        if net is None:
            faults.append(f"{plain(name)} CLK open")
            continue
        port = clock_port(design, links, net)
        fullest = max(fullest, sinks(net))
        if net not in leaves:
            faults.append(f"{plain(name)} CLK on {plain(net)}, which clocks no frozen scan flop")
        elif port != want:
            faults.append(f"{plain(name)} CLK on {plain(net)} of {port or 'no clock port'}, not {want}")
        elif sinks(net) > limit:
            faults.append(f"{plain(name)} CLK on {plain(net)} of {sinks(net)} sinks, the fullest leaf had {limit}")
    report.check("spare flop clocks", bool(flops) and limit > 0 and not faults,
                 f"{len(flops)} spare flops on leaves of their unit's tree, fullest {fullest} sinks "
                 f"against {limit} on the fullest leaf without spares" if flops and limit and not faults
                 else f"{len(faults)} spare flops off the rule, such as {faults[0]}" if faults
                 else "no spare flops" if not flops else "no leaf clock nets")

    # REACH
    ties = {number: center(components[members["tielo"]], masters) for number, members in clusters.items()
            if "tielo" in members and components[members["tielo"]]["x"] is not None}
    worst = (0.0, None, None)
    far = 0
    logic = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if component["x"] is None or is_spare(name) or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")) \
                or master["class"].startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")):
            continue
        logic += 1
        point = center(component, masters)
        gap, number = min(((distance(point, tie), number) for number, tie in ties.items()),
                          default=(float("inf"), None))
        far += gap > reach
        if gap > worst[0]:
            worst = (gap, name, number)
    gap, name, number = worst
    nearest = plain(clusters[number]["tielo"]) if number is not None else "no tie"
    report.check("spare reach", bool(ties) and logic > 0 and not far,
                 f"all {logic} logic cells within {reach:g} um of a cluster's tie, worst {gap:.1f} um "
                 f"({plain(name)} to {nearest})" if ties and not far
                 else f"{far} of {logic} logic cells beyond {reach:g} um of every cluster's tie, worst {gap:.1f} um "
                 f"({plain(name)} to {nearest})" if ties else "no placed cluster ties")

    spread = []
    widest, widest_number = 0.0, None
    for number, members in sorted(clusters.items()):
        if number not in ties:
            continue
        for name in members.values():
            if components[name]["x"] is None:
                continue
            gap = distance(center(components[name], masters), ties[number])
            if gap >= widest:
                widest, widest_number = gap, number
            if gap > CLUSTER_SPAN:
                spread.append(f"{plain(name)} ({gap:.1f} um)")
    report.check("spare cluster spread", bool(ties) and not spread,
                 f"every cell within {CLUSTER_SPAN:g} um of its cluster's tie, widest cluster {widest_number} "
                 f"at {widest:.1f} um" if ties and not spread
                 else f"{len(spread)} cells beyond {CLUSTER_SPAN:g} um of their cluster's tie, such as {spread[0]}"
                 if spread else "no placed cluster ties")

    # HALOS
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    try:
        halo_x, halo_y = (float(value) for value in halo)
    except ValueError:
        report.check("spare halos", False, f"MACRO_PLACE_HALO in the flow settings reads '{' '.join(halo)}'")
    else:
        grown = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
                 for x0, y0, x1, y1 in (box(c, masters) for c in components.values() if is_macro(masters, c))]
        placed = [name for name, c in components.items() if is_spare(name) and c["x"] is not None]
        inside = []
        for name in placed:
            x0, y0, x1, y1 = box(components[name], masters)
            if any(x0 < gx1 - 1e-6 and x1 > gx0 + 1e-6 and y0 < gy1 - 1e-6 and y1 > gy0 + 1e-6
                   for gx0, gy0, gx1, gy1 in grown):
                inside.append(plain(name))
        report.check("spare halos", bool(placed) and bool(grown) and not inside,
                     f"no spare within {halo_x:g} x {halo_y:g} um of a macro" if placed and grown and not inside
                     else f"{len(inside)} spares in macro halos, such as {inside[0]}" if inside
                     else "no placed spares or no macros")

    # UNITS
    by_unit = defaultdict(int)
    for number in clusters:
        for unit in units[number]:
            by_unit[unit] += 1
    missing = [unit for unit in SPARE_UNITS if not by_unit[unit]]
    report.check("spare units", not missing,
                 "clusters by unit: " + ", ".join(f"{unit} {by_unit[unit]}" for unit in SPARE_UNITS) if not missing
                 else f"no cluster for {', '.join(missing)}")

    # REVISION TIES
    driving = defaultdict(list)
    for name, component in components.items():
        label = plain(name)
        if "u_revision" not in label or is_spare(name) or not component["master"].startswith("TIELO"):
            continue
        bit = re.search(r"u_revision\b.*?\[(\d+)\]", label) or re.search(r"u_revision\D*(\d+)", label)
        driving[int(bit.group(1)) if bit else None].append(name)
    faults = []
    if set(driving) != set(range(REVISION_BITS)) or any(len(names) != 1 for names in driving.values()):
        found = sum(len(names) for names in driving.values())
        faults.append(f"{found} driving ties found in u_revision for bits "
                      f"{sorted(driving, key=str)}, one each for bits 0 to {REVISION_BITS - 1} wanted")
    for bit in sorted(set(revision) - set(range(REVISION_BITS))):
        faults.append(f"{plain(revision[bit])} has no revision bit")
    farthest = 0.0
    for bit in range(REVISION_BITS):
        name = revision.get(bit)
        if name is None:
            faults.append(f"spare_revision_{bit}_tiehi is missing")
            continue
        component = components[name]
        if not re.fullmatch("TIEHIx1" + SPARE_VT_SUFFIX, component["master"]):
            faults.append(f"{plain(name)} uses {component['master']}, not TIEHIx1 LVT or RVT")
        if not is_open(name, "H"):
            faults.append(f"{plain(name)} H is on {plain(pin_net[(name, 'H')])}")
        if len(driving.get(bit, [])) != 1:
            continue
        source = components[driving[bit][0]]
        if component["x"] is None or source["x"] is None:
            faults.append(f"{plain(name)} or {plain(driving[bit][0])} is not placed")
        else:
            gap = distance(center(component, masters), center(source, masters))
            farthest = max(farthest, gap)
            if gap > REVISION_SPAN:
                faults.append(f"{plain(name)} stands {gap:.1f} um from {plain(driving[bit][0])}")
    report.check("revision ties", not faults,
                 f"{REVISION_BITS} TIEHI spares with open outputs, at most {farthest:.1f} um from the TIELO "
                 f"of their bit, {REVISION_SPAN:g} um allowed" if not faults
                 else faults[0] + (f" ({len(faults)} faults)" if len(faults) > 1 else ""))

    listing = ", ".join(f"{count} {master}" for master, count in sorted(by_master.items(), key=lambda i: (-i[1], i[0])))
    report.note("spares", f"{cells + len(revision)} cells: {listing or 'none'}; worst reach "
                          f"{worst[0]:.1f} um" if ties else "no placed cluster ties, reach not measured")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"], default="placed")
    parser.add_argument("--flow-dir", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--spares", type=float, metavar="REACH_UM",
                        help="check the spare cells and revision ties, every logic cell within this reach "
                             "of a cluster's tie")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    report = Report()
    try:
        lefs = [os.path.join(args.platform, "lef", name) for name in sorted(os.listdir(os.path.join(args.platform, "lef")))
                if re.match(r"(asap7sc7p5t_28_\w+_1x_220121a|asap7_tech_1x_201209|fakeregfile_\w+)\.lef$", name)]
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        settings = read_settings(args.flow_dir)
    except (OSError, AttributeError) as error:
        report.check("inputs", False, f"cannot read the inputs: {error}")
        return 1
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing or not design["rows"] or not design["components"]:
        report.check("inputs", False, f"no LEF for {missing[0]}" if missing else "the DEF has no rows or cells")
        return 1

    geometry = outline(design, report)
    if geometry is None:
        return 1
    core = core_of(design, geometry)
    utilization(design, masters, core, args.stage, report)
    macros(design, masters, core, settings, report)
    if args.stage != "floorplan":
        taps(design, masters, report)
        register_block(design, masters, report)
    pins(design, geometry, settings, report)
    layers(design, masters, settings, report)
    scan(design, masters, args.stage, report)
    if args.spares is not None:
        spares(design, masters, settings, args.spares, report)
    print("FLOORPLAN CHECK " + ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
