#!/usr/bin/env python3
# Floorplan and scan targets of one level, on its placed DEF and the flow's settings

import argparse
import math
import os
import re
import sys

from layout_db import (Def, LayoutError, footprint, overlap, platform_lefs, read_lef, read_settings,
                       synchronizer_instances)

LANE_BITS = 52
SLICES = 8
EDGE_TOLERANCE = 1.0
MIN_SLICE_UTILIZATION = 45.0
MAX_CHANNEL = 12.0
TOP_LAYER = {"slice": "M6", "top": "M7"}

# Floorplan by lane count. Two lanes stand in one row above the output strip.
# Three lanes put the LAG-member and DF macros in columns of their own beside
# the group and list column, and each lane takes a third of the south edge.
PLANS = {2: "rows", 3: "columns"}
START_UTILIZATION = 52.0
WEST_COLUMN = ("group_high", "group_low", "list_odd", "list_even")

failures = []


def fail(message):
    failures.append(message)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def edge_of(pin, die):
    if pin.x is None:
        return "unplaced"
    x0, y0, x1, y1 = die
    distances = {"south": pin.y - y0, "north": y1 - pin.y, "west": pin.x - x0, "east": x1 - pin.x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else "inside"


def signal_pins(layout):
    return [pin for pin in layout.pins.values() if pin.use not in ("POWER", "GROUND")]


# Outline and utilization
def check_slice_outline(layout, macros, settings, plan):
    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for component in layout.components.values():
        macro = macros[component.master]
        if not macro.kind.startswith(("CORE SPACER", "CORE ANTENNACELL")) and "DECAP" not in component.master:
            used += macro.width * macro.height
    utilization = 100.0 * used / core_area
    print(f"slice core {x1 - x0:.3f} x {y1 - y0:.3f} um, utilization {utilization:.1f}%")
    if utilization < MIN_SLICE_UTILIZATION:
        fail(f"slice utilization {utilization:.1f}% is below {MIN_SLICE_UTILIZATION:.0f}%")
    if plan == "columns":
        check_slice_start(layout, macros, x1 - x0, y1 - y0)
        return

    large = macros["fakeram_256x128"]
    small = macros["fakeram_256x64"]
    width = 4 * large.width + 2 * float(settings["channel_width"]) + 2 * float(settings["side_margin"]) \
        + float(settings.get("lane_gap", 0.0))
    width = math.ceil(width / 0.054) * 0.054
    stack = float(settings["south_strip"]) + large.height + float(settings["middle_band_min"]) + small.height + large.height
    if abs((x1 - x0) - width) > 0.001:
        fail(f"slice core width {x1 - x0:.3f} um, the settings give {width:.3f} um")
    if (y1 - y0) < stack - 0.001:
        fail(f"slice core height {y1 - y0:.3f} um is below the macro stack of {stack:.2f} um")
    check_outline_report(layout, {"core_width_um": x1 - x0, "core_height_um": y1 - y0})


# The floorplan step writes the outline it chose beside the layout.
def check_outline_report(layout, measured):
    path = os.path.join(os.path.dirname(layout.path), "outline.rpt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
        return {}
    with open(path) as text:
        planned = dict(line.split() for line in text if len(line.split()) == 2)
    for key, value in measured.items():
        if key not in planned or abs(float(planned[key]) - value) > 0.001:
            fail(f"{key} is {value:.3f}, the floorplan step planned {planned.get(key, 'nothing')}")
    return planned


# Utilization at the start, from the synthesized cells and the macros over the
# core that the floorplan step chose. The macro area must be this layout's.
def check_slice_start(layout, macros, width, height):
    planned = check_outline_report(layout, {"core_width_um": width, "core_height_um": height})
    if not planned:
        return
    try:
        cells = float(planned["cell_area_um2"])
        memories = float(planned["macro_area_um2"])
    except (KeyError, ValueError):
        fail("outline.rpt gives no cell_area_um2 or macro_area_um2")
        return
    blocks = sum(macros[c.master].width * macros[c.master].height for c in layout.components.values()
                 if macros[c.master].kind.startswith("BLOCK"))
    if abs(blocks - memories) > 0.1:
        fail(f"outline.rpt counts {memories:.1f} um2 of macros, the layout holds {blocks:.1f} um2")
    start = 100.0 * (cells + memories) / (width * height)
    print(f"slice start: {cells:.1f} um2 of cells and {memories:.1f} um2 of macros in {width * height:.0f} um2, "
          f"utilization {start:.2f}%")
    if start < START_UTILIZATION - 0.005:
        fail(f"slice utilization at the start {start:.2f}% is below {START_UTILIZATION:.0f}%")


def check_top_outline(layout, macros, settings):
    slices = sorted((c for c in layout.components.values() if c.master == settings["slice_master"]), key=lambda c: c.x)
    if len(slices) != SLICES:
        fail(f"{len(slices)} slice instances, expected {SLICES}")
        return
    slice_macro = macros[settings["slice_master"]]
    step = float(settings["slice_step"])
    pitch = math.ceil((slice_macro.width + float(settings["channel_width"])) / step) * step
    first = math.ceil(float(settings["edge_margin"]) / step) * step
    width = math.ceil((2 * first + (SLICES - 1) * pitch + slice_macro.width) / 0.054) * 0.054
    height = math.ceil((float(settings["south_margin"]) + slice_macro.height + float(settings["north_strip"])) / 0.27) * 0.27
    x0, y0, x1, y1 = layout.die
    check_outline_report(layout, {"die_width_um": x1 - x0, "die_height_um": y1 - y0})
    print(f"top die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {(x1 - x0) / (y1 - y0):.2f}")
    if abs((x1 - x0) - width) > 0.001 or abs((y1 - y0) - height) > 0.001:
        fail(f"top die {x1 - x0:.3f} x {y1 - y0:.3f} um, the settings give {width:.3f} x {height:.3f} um")
    if not 2.7 <= (x1 - x0) / (y1 - y0) <= 3.3:
        fail(f"top aspect {(x1 - x0) / (y1 - y0):.2f} is not about 3:1")
    for west, east in zip(slices, slices[1:]):
        channel = east.x - (west.x + slice_macro.width)
        if channel > MAX_CHANNEL + 0.001:
            fail(f"channel between {west.name} and {east.name} is {channel:.3f} um, over {MAX_CHANNEL:.0f} um")
    for index, component in enumerate(slices):
        if component.name != f"u_slice_{index}":
            fail(f"{component.name} stands in place {index} from the west")


# Keep-outs
def check_keepouts(layout, macros, halo):
    blocks = [c for c in layout.components.values() if macros[c.master].kind.startswith("BLOCK")]
    zones = []
    for block in blocks:
        x0, y0, x1, y1 = footprint(block, macros)
        zones.append((block.name, (x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001)))
    intruders = 0
    for component in layout.components.values():
        if macros[component.master].kind.startswith("BLOCK"):
            continue
        box = footprint(component, macros)
        for name, zone in zones:
            if overlap(box, zone):
                intruders += 1
                if intruders <= 10:
                    fail(f"cell {component.name} lies within {halo} um of macro {name}")
    if intruders > 10:
        fail(f"{intruders} cells in all lie within a macro halo")
    print(f"keep-outs: {len(blocks)} macros, halo {halo} um, {intruders} cells inside")


# Pin sides
def table_macros(layout, macros, pattern):
    pattern = pattern.replace("*", ".*")
    found = [c for c in layout.components.values() if macros[c.master].kind.startswith("BLOCK") and re.fullmatch(pattern, c.name)]
    return sorted(found, key=lambda c: c.name)


# Lanes of a level: the slice's pairs of LAG-member and DF macros, and at the
# top its copy ports over the slices
def lanes_of_slice(layout, macros, settings, expected):
    members = table_macros(layout, macros, settings["member_pattern"])
    dfs = table_macros(layout, macros, settings["df_pattern"])
    ports = copy_ports(layout)
    lanes = len(members)
    print(f"lanes: {len(members)} LAG-member and {len(dfs)} DF macros, {ports} copy ports")
    if len(dfs) != lanes or ports != lanes:
        fail(f"found {len(members)} LAG-member and {len(dfs)} DF macros and {ports} copy ports, expected one each a lane")
    return checked_lanes(lanes, expected), members, dfs


def lanes_of_top(layout, expected):
    ports = copy_ports(layout)
    lanes = ports // SLICES
    print(f"lanes: {ports} copy ports over {SLICES} slices")
    if ports != lanes * SLICES:
        fail(f"{ports} copy ports do not share out over {SLICES} slices")
    return checked_lanes(lanes, expected)


def copy_ports(layout):
    counts = {}
    for name in layout.pins:
        match = re.fullmatch(r"cpy_(valid|ready|data)\[\d+\]", name)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    ports = counts.get("valid", 0)
    if counts.get("ready", 0) != ports or counts.get("data", 0) != ports * LANE_BITS:
        fail(f"copy ports: {counts.get('valid', 0)} cpy_valid, {counts.get('ready', 0)} cpy_ready and "
             f"{counts.get('data', 0)} cpy_data bits do not match at {LANE_BITS} bits a lane")
    return ports


def checked_lanes(lanes, expected):
    if expected is not None and lanes != expected:
        fail(f"the layout has {lanes} lanes, expected {expected}")
    if lanes not in PLANS:
        fail(f"no floorplan is planned for {lanes} lanes")
        return lanes, None
    return lanes, PLANS[lanes]


# Each lane's copy pins lie under its channel in the row floorplan, and in its
# third of the south edge in the column floorplan.
def check_slice_pins(layout, macros, lanes, plan, members, dfs):
    if plan == "rows":
        spans = [(footprint(member, macros)[2], footprint(df, macros)[0]) for member, df in zip(members, dfs)]
        where = "channel"
    else:
        x0, _, x1, _ = layout.core()
        spans = [(x0 + lane * (x1 - x0) / lanes, x0 + (lane + 1) * (x1 - x0) / lanes) for lane in range(lanes)]
        where = "span"
    for pin in signal_pins(layout):
        edge = edge_of(pin, layout.die)
        lane = copy_lane(pin.name)
        if lane is None:
            if edge != "north":
                fail(f"pin {pin.name} is on the {edge} side, expected north")
            continue
        if lane >= len(spans):
            fail(f"copy pin {pin.name} belongs to lane {lane}, beyond the layout's {lanes}")
            continue
        x0, x1 = spans[lane]
        if edge != "south" or not x0 <= pin.x <= x1:
            fail(f"copy pin {pin.name} at ({pin.x}, {pin.y}) is not south under lane {lane}'s {where} {x0:.2f} to {x1:.2f} um")


# Copy port of a pin, which is also the lane within a slice
def copy_lane(name):
    match = re.fullmatch(r"cpy_(valid|ready|data)\[(\d+)\]", name)
    if match is None:
        return None
    bit = int(match.group(2))
    return bit // LANE_BITS if match.group(1) == "data" else bit


# A slice mirrored about the y axis has its lanes from east to west.
def lane_span(box, orient, lane, lanes):
    width = box[2] - box[0]
    if orient == "FN":
        return box[2] - (lane + 1) * width / lanes, box[2] - lane * width / lanes
    return box[0] + lane * width / lanes, box[0] + (lane + 1) * width / lanes


def check_top_pins(layout, macros, settings, lanes, plan):
    instances = {c.name: c for c in layout.components.values() if c.master == settings["slice_master"]}
    slices = {name: footprint(c, macros) for name, c in instances.items()}
    for pin in signal_pins(layout):
        edge = edge_of(pin, layout.die)
        name = pin.name
        if re.match(r"(fab_|lnk_|clk$|rst_n$)", name):
            expected = "north"
        elif re.match(r"(reg_|scan_|test_mode$)", name):
            expected = "west"
        elif name.startswith("cpy_"):
            expected = "south"
            port = copy_lane(name)
            owner = f"u_slice_{port // lanes}" if port is not None and lanes else None
            box = slices.get(owner)
            if box is None or not box[0] <= pin.x <= box[2]:
                fail(f"copy pin {name} at x {pin.x} um is not in front of its slice")
            elif plan == "columns":
                x0, x1 = lane_span(box, instances[owner].orient, port % lanes, lanes)
                if not x0 <= pin.x <= x1:
                    fail(f"copy pin {name} at x {pin.x} um is not under lane {port % lanes}'s span "
                         f"{x0:.2f} to {x1:.2f} um of {owner}")
        else:
            fail(f"pin {name} has no side in the plan")
            continue
        if edge != expected:
            fail(f"pin {name} is on the {edge} side, expected {expected}")


# Macro orientation
def check_slice_orientation(layout, macros, settings, plan):
    x0, _, x1, _ = layout.die
    middle = 0.5 * (x0 + x1)
    patterns = {kind: settings[f"{kind}_pattern"].replace("*", ".*") for kind in ("group", "list", "member", "df")}
    for component in layout.components.values():
        if not macros[component.master].kind.startswith("BLOCK"):
            continue
        kind = next((k for k, p in patterns.items() if re.fullmatch(p, component.name)), None)
        if kind in ("group", "list"):
            west = footprint(component, macros)[2] <= middle or plan == "columns"
            expected = "FN" if west else "N"
        elif kind == "member":
            expected = "FN"
        elif kind == "df":
            expected = "N"
        else:
            fail(f"macro {component.name} belongs to no table")
            continue
        if component.orient != expected:
            fail(f"macro {component.name} ({kind}) is {component.orient}, expected {expected}")


# Three columns of macros, each stacked from north to south: the group and list
# macros, the lanes' LAG-member macros and the lanes' DF macros
def check_slice_columns(layout, macros, members, dfs):
    west = []
    for role in WEST_COLUMN:
        found = [c for c in layout.components.values() if macros[c.master].kind.startswith("BLOCK") and role in c.name]
        if len(found) != 1:
            fail(f"found {len(found)} macros named {role}, expected one")
            return
        west.append(found[0])
    core = layout.core()
    previous = None
    for label, column in (("west", west), ("middle", members), ("east", dfs)):
        boxes = [footprint(c, macros) for c in column]
        lefts = sorted({round(box[0], 3) for box in boxes})
        if len(lefts) != 1:
            fail(f"the {label} column's macros stand at x {', '.join(f'{x:.3f}' for x in lefts)} um, not in one column")
        for (upper, upper_box), (lower, lower_box) in zip(zip(column, boxes), list(zip(column, boxes))[1:]):
            if lower_box[3] > upper_box[1] + 0.001:
                fail(f"macro {lower.name} does not stand south of {upper.name} in the {label} column")
        for component, box in zip(column, boxes):
            if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
                fail(f"macro {component.name} reaches outside the core")
        left = min(box[0] for box in boxes)
        right = max(box[2] for box in boxes)
        height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
        gap = f", {left - previous[1]:.3f} um east of the {previous[0]} column" if previous else ""
        print(f"{label} column: {len(column)} macros at x {left:.3f} um, {height:.2f} um tall{gap}")
        if previous and left < previous[1] + 0.001:
            fail(f"the {label} column does not stand east of the {previous[0]} column")
        previous = (label, right)


def check_top_orientation(layout, macros):
    for component in layout.components.values():
        if macros[component.master].kind.startswith("BLOCK") and component.orient not in ("N", "FN"):
            fail(f"block {component.name} is {component.orient}, expected N or FN")


# Scan chains
class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = layout.connections()

    def direction(self, inst, pin):
        component = self.layout.components.get(inst)
        if component is None:
            return "PORT"
        return self.macros[component.master].pins.get(pin, "INPUT")

    def master(self, inst):
        return self.layout.components[inst].master

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN" and self.layout.pins[pin].direction == "INPUT":
                return ("PIN", pin)
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def output_net(self, inst):
        for pin, direction in self.macros[self.master(inst)].pins.items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    # Next stages of a scan net, through buffers and inverters that repair may add,
    # each with the number of inverters passed
    def next_stages(self, net, inversions=0, seen=None):
        seen = seen or set()
        stages = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    stages.append(("PIN", pin, inversions))
                continue
            master = self.master(inst)
            if pin == "SI" and master.startswith("SDF"):
                stages.append((inst, pin, inversions))
            elif master.startswith(("BUF", "INV", "HB")) and self.direction(inst, pin) == "INPUT":
                out = self.output_net(inst)
                if out and out not in seen:
                    seen.add(out)
                    stages += self.next_stages(out, inversions + master.startswith("INV"), seen)
            elif re.fullmatch(r"scan_in\[\d+\]", pin) and self.macros[master].kind.startswith("BLOCK"):
                stages.append((inst, pin, inversions))
        return stages

    # Clock port of a flop, through buffers, inverters and clock gates
    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = self.macros[self.master(source[0])].pins
            clock_pin = "CLK" if "CLK" in pins else next((p for p, d in pins.items() if d == "INPUT"), None)
            net = self.net_of.get((source[0], clock_pin))
        return None


def trace_chain(netlist, k, slice_chain=None):
    """Flops of chain k in order and the inverters between them, or None"""
    scan_in, scan_out = f"scan_in[{k}]", f"scan_out[{k}]"
    if scan_in not in netlist.layout.pins or scan_out not in netlist.layout.pins:
        fail(f"chain {k}: port {scan_in} or {scan_out} is missing")
        return None
    net = netlist.layout.pins[scan_in].net
    flops = []
    inverters = 0
    for _ in range(len(netlist.layout.components) + 1):
        stages = netlist.next_stages(net)
        if len(stages) != 1:
            what = ", ".join(f"{i}/{p}" for i, p, _ in stages) or "nothing"
            fail(f"chain {k}: net {net} after {len(flops)} flops reaches {what}, expected one scan input")
            return None
        inst, pin, passed = stages[0]
        inverters += passed
        if inst == "PIN":
            if pin != scan_out:
                fail(f"chain {k} ends at {pin}, expected {scan_out}")
                return None
            return flops, inverters
        if pin == "SI":
            flops.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        else:
            if slice_chain is None or (inst, pin) != slice_chain:
                fail(f"chain {k} enters block pin {inst}/{pin}, expected {slice_chain}")
                return None
            net = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        if net is None:
            fail(f"chain {k}: {inst} has no scan output net")
            return None
    fail(f"chain {k} loops")
    return None


def check_chains(layout, macros, level, rtl_dir):
    netlist = Netlist(layout, macros)
    synchronizers = synchronizer_instances(rtl_dir)
    if not synchronizers:
        fail(f"no mre_sync or mre_reset_sync instance found under {rtl_dir}")
    chained = set()
    chains = range(2) if level == "slice" else range(2 + 2 * SLICES)
    for k in chains:
        block_pin = None
        if level == "top" and k >= 2:
            block_pin = (f"u_slice_{(k - 2) // 2}", f"scan_in[{(k - 2) % 2}]")
        traced = trace_chain(netlist, k, block_pin)
        if traced is None:
            continue
        flops = traced[0]
        if level == "slice" and not flops:
            fail(f"chain {k} holds no flop")
        print(f"chain {k}: {len(flops)} flops" + (f" and {block_pin[0]}" if block_pin else ""))
        chained.update(flops)
        for inst in flops:
            if set(inst.split(".")) & synchronizers:
                fail(f"chain {k} holds synchronizer flop {inst}")
        if level == "top" and k < 2:
            expected = "clk" if k == 0 else "reg_clk"
            for inst in flops:
                root = netlist.clock_root(inst)
                if root != expected:
                    fail(f"chain {k} holds {inst}, clocked from {root}, expected {expected}")
    loose = [c.name for c in layout.components.values() if c.master.startswith("SDF") and c.name not in chained]
    if loose:
        fail(f"{len(loose)} scan flops are in no chain, first {loose[0]}")
    return netlist, chained


# Spare groups
SPARE_ROLES = {"flop": "SDFHx1_ASAP7_75t_R", "nand0": "NAND2x1_ASAP7_75t_R", "nand1": "NAND2x1_ASAP7_75t_R",
               "nor0": "NOR2x1_ASAP7_75t_R", "nor1": "NOR2x1_ASAP7_75t_R", "inv0": "INVx1_ASAP7_75t_R",
               "inv1": "INVx1_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R",
               "tie": "TIELOx1_ASAP7_75t_R"}
SPARE_REACH = 20.0
STRIP_GAP = 60.0


def centre(component, macros):
    x0, y0, x1, y1 = footprint(component, macros)
    return (0.5 * (x0 + x1), 0.5 * (y0 + y1))


def nearest_group(point, groups):
    return min(math.hypot(point[0] - g[0], point[1] - g[1]) for g in groups.values())


def check_spares(layout, macros, level, netlist, chained, expected, max_used):
    roles = "|".join(SPARE_ROLES)
    members = {}
    for component in layout.components.values():
        match = re.fullmatch(rf"(spare_\w+?)_({roles})", component.name)
        if match:
            members.setdefault(match.group(1), {})[match.group(2)] = component
    if len(members) != expected:
        fail(f"{len(members)} spare groups, expected {expected}")

    centres = {}
    used = []
    for name, cells in sorted(members.items()):
        missing = sorted(set(SPARE_ROLES) - set(cells))
        if missing:
            fail(f"spare group {name} lacks {', '.join(missing)}")
            continue
        for role, component in cells.items():
            if component.master != SPARE_ROLES[role]:
                fail(f"spare {component.name} is {component.master}, expected {SPARE_ROLES[role]}")
        points = [centre(c, macros) for c in cells.values()]
        centres[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        # Inputs tied and outputs open, unless a change has used the cell
        tie_net = netlist.net_of.get((cells["tie"].name, "L"))
        for role, component in cells.items():
            if role == "tie":
                continue
            pins = macros[component.master].pins
            if role == "flop":
                inputs = ["D"]
                outputs = []
            else:
                inputs = [p for p, d in pins.items() if d == "INPUT"]
                outputs = [p for p, d in pins.items() if d == "OUTPUT"]
            tied = tie_net is not None and all(netlist.net_of.get((component.name, p)) == tie_net for p in inputs)
            open_output = all(len(layout.nets.get(netlist.net_of.get((component.name, p)), [])) <= 1 for p in outputs)
            if not (tied and open_output):
                used.append(component.name)

        # Flops on the core clock and in a chain
        flop = cells["flop"].name
        root = netlist.clock_root(flop)
        if root != "clk":
            fail(f"spare flop {flop} is clocked from {root}, expected clk")
        if flop not in chained:
            fail(f"spare flop {flop} is in no chain")

    if len(used) > max_used:
        fail(f"{len(used)} spare cells have an input not on their tie cell or a loaded output, "
             f"at most {max_used} may, first {used[0]}")
    print(f"spares: {len(members)} groups, {sum(len(c) for c in members.values())} cells, {len(used)} in use")
    if not centres:
        return

    # Reach of the groups
    if level == "slice":
        pattern = re.compile(r"u_regs\.(enable|discard|prune|keep_ports)\b|g_lane\[\d\]\.u_lane\.(s3_valid|s3_lag|s3_fire|s3_entry_own|copy_emit)\b")
        targets = [c for c in layout.components.values() if pattern.match(c.name) and c.master.startswith("SDF")]
        if not targets:
            fail("no CTRL or member-pick flop found for the spare reach")
        far = [(c.name, nearest_group(centre(c, macros), centres)) for c in targets]
        worst = max(far, key=lambda item: item[1]) if far else None
        if worst:
            print(f"spares: {len(far)} CTRL and member-pick flops, farthest {worst[0]} at {worst[1]:.1f} um from a group")
        for name, distance in far:
            if distance > SPARE_REACH:
                fail(f"{name} is {distance:.1f} um from the nearest spare group, over {SPARE_REACH:.0f} um")
    else:
        for label, pattern in (("register port", r"u_reg_port\."), ("west spine", r"g_half\[0\]\.u_spine\."),
                               ("east spine", r"g_half\[1\]\.u_spine\.")):
            points = [centre(c, macros) for c in layout.components.values()
                      if re.match(pattern, c.name) and c.master.startswith("SDF")]
            if not points:
                fail(f"no {label} flop found for the spare reach")
                continue
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            distance = nearest_group(middle, centres)
            print(f"spares: {label} flops' centre {distance:.1f} um from a group")
            if distance > SPARE_REACH:
                fail(f"the {label} flops' centre is {distance:.1f} um from the nearest spare group")
        strip_bottom = max(footprint(c, macros)[3] for c in layout.components.values()
                           if macros[c.master].kind.startswith("BLOCK"))
        xs = sorted(x for x, y in centres.values() if y > strip_bottom)
        edges = [xs[0] - layout.die[0]] + [b - a for a, b in zip(xs, xs[1:])] + [layout.die[2] - xs[-1]] if xs else []
        gap = max([2 * edges[0], 2 * edges[-1]] + edges[1:-1]) if edges else float("inf")
        print(f"spares: {len(xs)} groups in the north strip, largest gap {gap:.1f} um (edges counted twice)")
        if gap > STRIP_GAP:
            fail(f"spare groups in the north strip leave a gap of {gap:.1f} um, over {STRIP_GAP:.0f} um")


# Routing layers
def check_layers(layout, settings, level):
    top = TOP_LAYER[level]
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        if high != top:
            fail(f"settings: {key} {settings[key]} should end at {top}")
        if layer_number(low) < 1:
            fail(f"settings: {key} {settings[key]} starts below M1")
    for pin in layout.pins.values():
        for layer, _ in pin.layers:
            if layer_number(layer) > layer_number(top):
                fail(f"pin {pin.name} has a shape on {layer}, above {top}")
                break
    for layer in sorted(layout.routed_layers | {w[0] for w in layout.special_wires}):
        if layer.startswith("M") and layer_number(layer) > layer_number(top):
            fail(f"wires on {layer}, above {top}")


# M7 reservation over the block
def check_reservation(layout, settings):
    layer = settings["reserved_layer"]
    x0, y0, x1, y1 = layout.die
    bands = [b for b in layout.blockages if b[0] == layer]
    if not bands:
        fail(f"no routing blockage on {layer}")
        return
    for _, bx0, by0, bx1, by1 in bands:
        if by0 > y0 + 0.001 or by1 < y1 - 0.001:
            fail(f"{layer} blockage at x {bx0:.3f} to {bx1:.3f} um does not span the block's height")
    tracks = layout.track_positions(layer, "X")
    if not tracks:
        fail(f"no vertical tracks on {layer}")
        return
    reserved = sum(1 for x in tracks if any(b[1] <= x <= b[3] for b in bands))
    share = reserved / len(tracks)
    print(f"{layer}: {reserved} of {len(tracks)} tracks under blockages ({100 * share:.1f}%)")
    if share < 1 / 3:
        fail(f"{layer} blockages cover {100 * share:.1f}% of the tracks, less than a third")
    straps = 0
    for wire_layer, width, path in layout.special_wires:
        if wire_layer != layer or width == 0 or len(path) < 2:
            continue
        xs = [p[0] for p in path]
        ys = [p[1] for p in path]
        box = (min(xs) - width / 2, min(ys) - width / 2, max(xs) + width / 2, max(ys) + width / 2)
        if any(overlap(box, b[1:]) for b in bands):
            straps += 1
            if straps <= 5:
                fail(f"{layer} supply strap at x {min(xs):.3f} um lies in a reserved band")
    if straps > 5:
        fail(f"{straps} {layer} supply straps in all lie in reserved bands")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--spare-groups", type=int, help="spare groups the layout must hold")
    parser.add_argument("--spare-max-used", type=int, default=0, help="spare cells that a change may have used")
    parser.add_argument("--lanes", type=int, help="lanes the layout must have; the layout gives them otherwise")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, _ = read_lef(platform_lefs(args.platform, args.lef))
        layout = Def(args.def_file)
        for component in layout.components.values():
            if component.master not in macros:
                raise LayoutError(f"master {component.master} of {component.name} is in no LEF")
        if args.level == "slice":
            (lanes, plan), members, dfs = lanes_of_slice(layout, macros, settings, args.lanes)
            check_slice_outline(layout, macros, settings, plan)
            check_keepouts(layout, macros, float(settings["macro_halo"]))
            if plan:
                check_slice_pins(layout, macros, lanes, plan, members, dfs)
            check_slice_orientation(layout, macros, settings, plan)
            if plan == "columns":
                check_slice_columns(layout, macros, members, dfs)
        else:
            lanes, plan = lanes_of_top(layout, args.lanes)
            check_top_outline(layout, macros, settings)
            check_keepouts(layout, macros, float(settings["slice_halo"]))
            check_top_pins(layout, macros, settings, lanes, plan)
            check_top_orientation(layout, macros)
            check_reservation(layout, settings)
        netlist, chained = check_chains(layout, macros, args.level, args.rtl)
        if args.spare_groups is not None:
            check_spares(layout, macros, args.level, netlist, chained, args.spare_groups, args.spare_max_used)
        check_layers(layout, settings, args.level)
    except (LayoutError, KeyError, ValueError) as error:
        fail(f"cannot check: {error!r}")

    for message in failures:
        print(f"FAIL floorplan {args.level}: {message}")
    if failures:
        sys.exit(1)
    print(f"PASS floorplan {args.level}: {args.def_file}")


if __name__ == "__main__":
    main()
