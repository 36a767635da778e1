#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: floorplan, pin and scan checks on layout DEFs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

STACKS = {
    "west": ["col0", "col1", "col2"],
    "east": ["col3", "run", "sel"],
}
MASTERS = {
    "col0": "fakeram_256x64", "col1": "fakeram_256x64", "col2": "fakeram_256x64",
    "col3": "fakeram_256x64", "run": "fakeram_256x64", "sel": "fakeram7_128x64",
    "stage": "fakeram7_64x256",
}
ORIENT_MY = "FN"
ORIENT_R0 = "N"
ALLOWED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ALLOWED_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    """Reads the 'set NAME VALUE' lines of the flow settings."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    lines = iter(text.splitlines())
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
        if not match:
            continue
        name, value = match.groups()
        while value.count("{") > value.count("}") or value.count("[") > value.count("]"):
            value += " " + next(lines).strip()
        value = value.strip()
        if value.startswith("{"):
            value = " ".join(value[1:-1].split())
        settings[name] = value
    for key in ["core_utilization", "aspect_ratio", "macro_halo", "placement_grid",
                "scan_chains", "scan_balance", "south_pin_layer", "west_pin_layer",
                "max_routing_layer", "min_signal_layer",
                "min_clock_layer", "scan_cell", "lockup_master", "sync_pattern",
                "macro_masters", "lanes"]:
        if key not in settings:
            raise CheckError(f"settings: {key} is missing from {path}")
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.pins = defaultdict(dict)
        self.signal_rects = defaultdict(list)
        self.sites = {}

    def read(self, path):
        macro = site = pin = None
        use = layer = None
        for raw in open(path):
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and macro is not None and pin is None:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "SIZE" and site is not None:
                self.sites[site] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and macro is not None and pin is None:
                self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif key == "PIN" and macro is not None:
                pin, use = words[1], "SIGNAL"
            elif key == "DIRECTION" and pin is not None:
                self.pins[macro][pin] = words[1]
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None and use == "SIGNAL":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                self.signal_rects[macro].append((layer, x1, y1, x2, y2))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


class Def:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no DEF at {path}")
        text = open(path).read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise CheckError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site, x, y, _, count, _, step, _ = match.groups()
            self.rows.append((site, int(x), int(y), int(count) * int(step)))
        if not self.rows:
            raise CheckError(f"{path}: no rows")

        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
            axis, start, step, layer = match.groups()
            self.tracks.setdefault((layer, axis), (int(start), int(step)))

        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = unescape(words[0]), words[1]
            placed = None
            orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    placed = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            self.components[name] = (master, placed, orient)

        self.pins = {}
        for words in statements(text, "PINS"):
            name = unescape(words[0])
            info = {"layers": [], "rects": [], "place": None, "use": "SIGNAL"}
            index = 1
            while index < len(words):
                word = words[index]
                if word == "USE":
                    info["use"] = words[index + 1]
                elif word == "LAYER":
                    info["layers"].append(words[index + 1])
                    info["rects"].append(tuple(int(words[index + k]) for k in (3, 4, 7, 8)))
                elif word in ("PLACED", "FIXED", "COVER"):
                    info["place"] = (int(words[index + 2]), int(words[index + 3]))
                index += 1
            self.pins[name] = info

        self.special_layers = set()
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        if special:
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special.group(1)))
        vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
        if vias:
            for layers in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", vias.group(1)):
                self.special_layers.update(layers)
            self.special_layers.update(re.findall(r"\+ RECT (\S+)", vias.group(1)))

        self.nets = {}
        self.net_of = {}
        self.routed_layers = set()
        for words in statements(text, "NETS"):
            name = unescape(words[0])
            terminals = []
            index = 1
            while index < len(words) and words[index] == "(":
                terminals.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            for word_index in range(index, len(words)):
                if words[word_index] in ("ROUTED", "NEW"):
                    self.routed_layers.add(words[word_index + 1])
            self.nets[name] = terminals
            for terminal in terminals:
                self.net_of[terminal] = name

    def um(self, value):
        return value / self.units

    def core(self, row_height):
        llx = min(row[1] for row in self.rows)
        lly = min(row[2] for row in self.rows)
        urx = max(row[1] + row[3] for row in self.rows)
        ury = max(row[2] for row in self.rows) + round(row_height * self.units)
        return llx, lly, urx, ury


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        status = "pass" if passed else "FAIL"
        print(f"{status:5} {name:26} {detail}")
        if not passed:
            self.failures += 1


def box_of(layout, lef, name):
    master, placed, orient = layout.components[name]
    width, height = lef.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = placed
    return x, y, x + round(width * layout.units), y + round(height * layout.units)


def core_box(layout, lef):
    return layout.core(lef.sites[layout.rows[0][0]][1])


def check_outline(report, layout, lef, settings):
    llx, lly, urx, ury = core_box(layout, lef)
    width = layout.um(urx - llx)
    height = layout.um(ury - lly)
    aspect = width / height
    target = float(settings["aspect_ratio"])
    report.item("outline", abs(aspect - target) <= 0.1 * target and width > height,
                f"core {width:.2f} x {height:.2f} um, aspect {aspect:.2f} (target {target}, long edge south)")
    return llx, lly, urx, ury


def check_utilization(report, layout, lef, settings, core):
    llx, lly, urx, ury = core
    cell_area = macro_area = 0.0
    for master, _, _ in layout.components.values():
        if master not in lef.sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = lef.sizes[master]
        kind = lef.classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif "WELLTAP" not in kind and "ENDCAP" not in kind:
            cell_area += width * height
    core_area = layout.um(urx - llx) * layout.um(ury - lly)
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    report.item("utilization", abs(utilization - target) <= 0.03,
                f"{100 * utilization:.1f}% at the floorplan (cells {cell_area:.0f} um2, "
                f"macros {macro_area:.0f} um2, core {core_area:.0f} um2, target {100 * target:.0f} +-3)")


def macro_roles(layout):
    roles = {}
    patterns = [
        (r"^u_lane_gen\[(\d+)\]\.u_lane\.u_col_gen\[(\d+)\]\.u_column\.u_sram\.u_macro$", "col"),
        (r"^u_lane_gen\[(\d+)\]\.u_lane\.u_run_fifo\.u_sram\.u_macro$", "run"),
        (r"^u_lane_gen\[(\d+)\]\.u_lane\.u_sel_fifo\.u_sram\.u_macro$", "sel"),
        (r"^u_egress\.u_stage_gen\[(\d+)\]\.u_sram\.u_macro$", "stage"),
    ]
    for name in layout.components:
        for pattern, kind in patterns:
            match = re.match(pattern, name)
            if match:
                if kind == "col":
                    roles[(int(match.group(1)), f"col{match.group(2)}")] = name
                elif kind == "stage":
                    roles[("egress", f"stage{match.group(1)}")] = name
                else:
                    roles[(int(match.group(1)), kind)] = name
    return roles


def check_macros(report, layout, lef, settings, core):
    llx, lly, urx, ury = core
    units = layout.units
    roles = macro_roles(layout)
    blocks = [name for name, (master, _, _) in layout.components.items()
              if lef.classes.get(master, "").startswith("BLOCK")]
    lanes = int(settings["lanes"])
    expected = [(lane, role) for lane in range(lanes) for role in STACKS["west"] + STACKS["east"]]
    expected += [("egress", "stage0"), ("egress", "stage1")]
    missing = [key for key in expected if key not in roles]
    report.item("macro names", not missing and len(blocks) == len(expected),
                f"{len(blocks)} macros, {len(expected)} expected"
                + (f", missing {missing}" if missing else ""))
    if missing:
        return

    problems = []
    for key, name in roles.items():
        master, placed, orient = layout.components[name]
        role = "stage" if key[0] == "egress" else key[1]
        if master != MASTERS[role]:
            problems.append(f"{name} is {master}")
        if placed is None:
            problems.append(f"{name} is not placed")
    if problems:
        report.item("macro masters", False, "; ".join(problems))
        return

    orient_problems = []
    for lane in range(lanes):
        for role in STACKS["west"]:
            if layout.components[roles[(lane, role)]][2] != ORIENT_MY:
                orient_problems.append(f"lane {lane} {role} {layout.components[roles[(lane, role)]][2]}")
        for role in STACKS["east"]:
            if layout.components[roles[(lane, role)]][2] != ORIENT_R0:
                orient_problems.append(f"lane {lane} {role} {layout.components[roles[(lane, role)]][2]}")
    for bank in ("stage0", "stage1"):
        if layout.components[roles[("egress", bank)]][2] != ORIENT_MY:
            orient_problems.append(f"egress {bank} {layout.components[roles[('egress', bank)]][2]}")
    report.item("macro orientation", not orient_problems,
                "west stacks and staging MY, east stacks R0" if not orient_problems
                else "; ".join(orient_problems))

    arrangement = []
    grid = round(float(settings["placement_grid"]) * units)
    halo = round(float(settings["macro_halo"]) * units)
    stage_boxes = [box_of(layout, lef, roles[("egress", bank)]) for bank in ("stage0", "stage1")]
    if any(box[0] != llx for box in stage_boxes):
        arrangement.append("staging macros not at the west edge")
    if not stage_boxes[0][1] > stage_boxes[1][1]:
        arrangement.append("staging bank 0 not above bank 1")
    previous_east = max(box[2] for box in stage_boxes)
    for lane in range(lanes):
        columns = {}
        for side, members in STACKS.items():
            boxes = [box_of(layout, lef, roles[(lane, role)]) for role in members]
            if len({box[0] for box in boxes}) != 1:
                arrangement.append(f"lane {lane} {side} stack not aligned")
            if ury - boxes[0][3] >= grid:
                arrangement.append(f"lane {lane} {side} stack does not hang from the north edge")
            # The east stack keeps two halos between its macros, the west
            # stack only what the grid leaves.
            least_gap = 2 * halo if side == "east" else 0
            for upper, lower in zip(boxes, boxes[1:]):
                gap = upper[1] - lower[3]
                if not (least_gap <= gap < least_gap + grid):
                    arrangement.append(f"lane {lane} {side} stack out of order")
            columns[side] = boxes[0]
        if not columns["west"][2] < columns["east"][0]:
            arrangement.append(f"lane {lane} west stack not west of the east stack")
        if not previous_east < columns["west"][0]:
            arrangement.append(f"lane {lane} overlaps the region to its west")
        previous_east = columns["east"][2]
    report.item("macro arrangement", not arrangement,
                f"staging at the west edge, {lanes} lanes of two stacks from the north edge"
                if not arrangement else "; ".join(arrangement))

    site_width, row_height = lef.sites[layout.rows[0][0]]
    site_width = round(site_width * units)
    row_height = round(row_height * units)
    m4_start, m4_step = layout.tracks.get(("M4", "Y"), (None, None))
    if m4_step is None:
        raise CheckError("no M4 tracks in the DEF")
    grid_problems = []
    for name in roles.values():
        master, (x, y), orient = layout.components[name]
        if (x - llx) % site_width or (y - lly) % row_height:
            grid_problems.append(f"{name} off the placement grid")
        for layer, _, y1, _, y2 in lef.signal_rects[master]:
            if layer != "M4":
                continue
            centre = y + round((y1 + y2) / 2 * units)
            if (centre - m4_start) % m4_step:
                grid_problems.append(f"{name} pins off the M4 tracks")
                break
    report.item("macro grid", not grid_problems,
                "origins on sites and rows, M4 pins on tracks" if not grid_problems
                else "; ".join(grid_problems[:4]))


def check_halos(report, layout, lef, settings):
    halo = round(float(settings["macro_halo"]) * layout.units)
    zones = []
    for name, (master, placed, _) in layout.components.items():
        if lef.classes.get(master, "").startswith("BLOCK") and placed:
            x1, y1, x2, y2 = box_of(layout, lef, name)
            zones.append((name, x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    bucket = 20 * layout.units
    buckets = defaultdict(list)
    for zone in zones:
        for bx in range(zone[1] // bucket, zone[3] // bucket + 1):
            buckets[bx].append(zone)
    intruders = []
    unplaced = 0
    for name, (master, placed, _) in layout.components.items():
        if lef.classes.get(master, "").startswith("BLOCK"):
            continue
        if placed is None:
            unplaced += 1
            continue
        x1, y1, x2, y2 = box_of(layout, lef, name)
        for bx in range(x1 // bucket, x2 // bucket + 1):
            for zone in buckets.get(bx, []):
                if x1 < zone[3] and x2 > zone[1] and y1 < zone[4] and y2 > zone[2]:
                    intruders.append(f"{name} in the halo of {zone[0]}")
    report.item("halos", not intruders and not unplaced,
                f"{len(zones)} macros with {layout.um(halo):.2f} um halos, "
                f"{len(intruders)} cells inside, {unplaced} cells unplaced"
                + (f": {intruders[0]}" if intruders else ""))


def bus_bits(pins, bus):
    bits = []
    for name in pins:
        match = re.match(rf"^{bus}\[(\d+)\]$", name)
        if match:
            bits.append((int(match.group(1)), name))
        elif name == bus:
            bits.append((0, name))
    if not bits:
        raise CheckError(f"no port {bus}")
    return [name for _, name in sorted(bits)]


def check_pins(report, layout, settings):
    die_llx, die_lly, die_urx, die_ury = layout.die
    signal = {name: info for name, info in layout.pins.items()
              if info["use"] not in ("POWER", "GROUND")}
    sides = {"S": [], "W": [], "N": [], "E": []}
    layers = {}
    for name, info in signal.items():
        if info["place"] is None or not info["rects"]:
            sides.setdefault("unplaced", []).append(name)
            continue
        x, y = info["place"]
        rx1, ry1, rx2, ry2 = info["rects"][0]
        if y + ry1 == die_lly:
            sides["S"].append((x, name))
        elif x + rx1 == die_llx:
            sides["W"].append((y, name))
        elif y + ry2 == die_ury:
            sides["N"].append((x, name))
        elif x + rx2 == die_urx:
            sides["E"].append((y, name))
        else:
            sides.setdefault("inside", []).append(name)
        layers[name] = info["layers"][0]

    def interleave(first, second):
        return [pin for pair in zip(first, second) for pin in pair]

    names = list(signal)
    south = (bus_bits(names, "m_tdata") + bus_bits(names, "m_tkeep") + bus_bits(names, "m_tdest")
             + ["m_tlast"]
             + interleave(bus_bits(names, "s0_tdata"), bus_bits(names, "s1_tdata"))
             + interleave(bus_bits(names, "s0_tdest"), bus_bits(names, "s1_tdest"))
             + ["s0_tlast", "s1_tlast"]
             + ["m_tvalid", "m_tready", "s0_tvalid", "s0_tready", "s1_tvalid", "s1_tready"])
    west_groups = [
        ["clk", "rst_n", "ring_clk", "ring_rst_n"],
        bus_bits(names, "ring_op") + bus_bits(names, "ring_in") + bus_bits(names, "ring_out") + ["ring_busy"],
        ["scan_en"] + bus_bits(names, "scan_in") + bus_bits(names, "scan_out")
        + ["mbist_mode", "mbist_done", "mbist_fail"],
    ]

    misplaced = sides["N"] + sides["E"] + sides.get("inside", []) + sides.get("unplaced", [])
    report.item("pin sides", not misplaced and len(sides["S"]) == len(south)
                and len(sides["W"]) == sum(len(group) for group in west_groups),
                f"{len(sides['S'])} south, {len(sides['W'])} west, "
                f"{len(sides['N'])} north, {len(sides['E'])} east, {len(misplaced)} elsewhere")

    south_order = [name for _, name in sorted(sides["S"])]
    if south_order == south:
        detail = "egress, interleaved ingress, handshakes, west to east"
    else:
        miss = next((index for index, (got, want) in enumerate(zip(south_order, south)) if got != want),
                    min(len(south_order), len(south)))
        got = south_order[miss] if miss < len(south_order) else "nothing"
        want = south[miss] if miss < len(south) else "nothing"
        detail = f"position {miss} holds {got} where {want} belongs"
    report.item("south pin order", south_order == south, detail)

    west_order = [name for _, name in sorted(sides["W"])]
    group_of = {name: index for index, group in enumerate(west_groups) for name in group}
    sequence = [group_of.get(name, -1) for name in west_order]
    west_ok = -1 not in sequence and sequence == sorted(sequence) and \
        set(west_order) == set(group_of)
    report.item("west pin order", west_ok,
                "clocks and resets, ring, test, south to north" if west_ok
                else f"west edge holds {west_order[:6]}...")

    wrong_layer = [name for _, name in sides["S"] if layers[name] != settings["south_pin_layer"]]
    wrong_layer += [name for _, name in sides["W"] if layers[name] != settings["west_pin_layer"]]
    off_track = []
    for side, axis, layer in (("S", "X", settings["south_pin_layer"]), ("W", "Y", settings["west_pin_layer"])):
        start, step = layout.tracks.get((layer, axis), (None, None))
        if step is None:
            raise CheckError(f"no {layer} tracks in the DEF")
        off_track += [name for position, name in sides[side] if (position - start) % step]
    report.item("pin layers", not wrong_layer and not off_track,
                f"south {settings['south_pin_layer']}, west {settings['west_pin_layer']}, "
                f"{len(off_track)} pins off their tracks"
                + (f", {len(wrong_layer)} pins elsewhere such as {wrong_layer[0]}" if wrong_layer else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_repeater(master):
    return re.match(r"^(BUF|INV|HB)", master) is not None


def output_pin(lef, master):
    outputs = [pin for pin, direction in lef.pins[master].items() if direction == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def check_scan(report, layout, lef, settings):
    components = layout.components
    scan_prefix = settings["scan_cell"] + "_"
    lockup_prefix = settings["lockup_master"]
    sync = re.compile(settings["sync_pattern"])
    chains = int(settings["scan_chains"])

    clock_memo = {}

    def clock_port(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        port = None
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                port = pin
                break
            master = components[inst][0]
            if lef.pins[master].get(pin) == "OUTPUT" and depth < 64:
                for clock_input in ("CLK", "A"):
                    driver_net = layout.net_of.get((inst, clock_input))
                    if driver_net:
                        port = clock_port(driver_net, depth + 1)
                        break
        clock_memo[net] = port
        return port

    def successors(net):
        """Scan inputs, lockup latches and scan outputs fed by a net, through repeaters."""
        found = []
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("out", pin))
                    continue
                master = components[inst][0]
                if master.startswith(scan_prefix) and pin == "SI":
                    found.append(("flop", inst))
                elif master.startswith(lockup_prefix) and pin == "D":
                    found.append(("lockup", inst))
                elif is_repeater(master) and lef.pins[master].get(pin) == "INPUT":
                    out = output_pin(lef, master)
                    next_net = layout.net_of.get((inst, out))
                    if next_net:
                        pending.append(next_net)
        return found

    scan_flops = {name for name, (master, _, _) in components.items() if master.startswith(scan_prefix)}
    lengths, problems = [], []
    visited = set()
    crossings_total = 0
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = layout.net_of.get(("PIN", port))
        if net is None:
            problems.append(f"{port} drives nothing")
            lengths.append(0)
            continue
        members, domains, crossings = [], [], 0
        after_lockup = False
        end = None
        for _ in range(len(scan_flops) + 4):
            found = successors(net)
            if len(found) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flip-flops "
                                f"({len(found)} successors)")
                break
            kind, name = found[0]
            if kind == "out":
                end = name
                break
            if kind == "lockup":
                after_lockup = True
                net = layout.net_of.get((name, "Q"))
                continue
            if name in visited:
                problems.append(f"chain {chain} loops at {name}")
                break
            visited.add(name)
            if sync.search(name):
                problems.append(f"chain {chain} holds synchronizer {name}")
            domain = clock_port(layout.net_of.get((name, "CLK"), ""))
            if domain is None:
                problems.append(f"{name} has no clock port")
            if domains and domain != domains[-1]:
                crossings += 1
                if not after_lockup:
                    problems.append(f"chain {chain} crosses {domains[-1]} to {domain} without a lockup latch")
            members.append(name)
            domains.append(domain)
            after_lockup = False
            net = layout.net_of.get((name, "QN"))
            if net is None:
                problems.append(f"{name} QN is open")
                break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends on {end}")
        if end is None and not any(p.startswith(f"chain {chain} ") for p in problems):
            problems.append(f"chain {chain} has no end")
        if members and sync.search(members[-1]):
            problems.append(f"chain {chain} ends on synchronizer {members[-1]}")
        if crossings > 1:
            problems.append(f"chain {chain} crosses clock domains {crossings} times")
        crossings_total += crossings
        lengths.append(len(members))

    unchained = scan_flops - visited
    if unchained:
        problems.append(f"{len(unchained)} scan flip-flops on no chain, such as {sorted(unchained)[0]}")
    synchronizers = [name for name in scan_flops if sync.search(name)]
    if synchronizers:
        problems.append(f"synchronizer {synchronizers[0]} has a scan flip-flop")

    shortest, longest = min(lengths), max(lengths)
    balance = float(settings["scan_balance"])
    balanced = shortest > 0 and longest <= (1 + balance) * shortest
    report.item("scan chains", not problems,
                f"{chains} chains, {sum(lengths)} of {len(scan_flops)} scan flip-flops, "
                f"{crossings_total} domain crossings" + (f": {problems[0]}" if problems else ""))
    for problem in problems[1:6]:
        print(f"{'':32} {problem}")
    report.item("scan balance", balanced,
                f"lengths {shortest} to {longest} (limit {100 * balance:.0f}%): "
                + " ".join(str(length) for length in lengths))

    enable_net = layout.net_of.get(("PIN", "scan_en"))
    reached = set()
    pending, seen = [enable_net] if enable_net else [], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                continue
            master = components[inst][0]
            if master.startswith(scan_prefix) and pin == "SE":
                reached.add(inst)
            elif is_repeater(master) and lef.pins[master].get(pin) == "INPUT":
                next_net = layout.net_of.get((inst, output_pin(lef, master)))
                if next_net:
                    pending.append(next_net)
    report.item("scan enable", reached == scan_flops,
                f"{len(reached)} of {len(scan_flops)} scan enables on the scan_en tree "
                f"({len(seen) - 1} buffered nets)")


def check_layers(report, layouts, settings):
    settings_layers = [settings[key] for key in
                       ("min_signal_layer", "min_clock_layer", "max_routing_layer")]
    bad = [layer for layer in settings_layers if layer not in ALLOWED_LAYERS]
    for layout in layouts:
        for info in layout.pins.values():
            bad += [layer for layer in info["layers"] if layer not in ALLOWED_LAYERS]
        for layer in layout.special_layers | layout.routed_layers:
            if layer not in ALLOWED_LAYERS and layer not in ALLOWED_CUTS:
                bad.append(layer)
    report.item("routing layers", not bad,
                f"signals {settings['min_signal_layer']} to {settings['max_routing_layer']}, "
                f"clocks {settings['min_clock_layer']} to {settings['max_routing_layer']}, "
                f"pins and supply wires within M1 to M7" + (f"; found {sorted(set(bad))}" if bad else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Holds the floorplan and placed DEFs to the floorplan and scan targets; exits 1 on any miss.")
    parser.add_argument("--floorplan", default="build/pnr/1_floorplan.def")
    parser.add_argument("--placed", default="build/pnr/2_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--lef", nargs="*", help="technology, cell and macro LEFs (default: the platform's)")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lef = Lef()
        lef_files = args.lef or [os.path.join(args.platform, "lef", name) for name in (
            ["asap7_tech_1x_201209.lef"]
            + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
            + [f"{macro}.lef" for macro in settings["macro_masters"].split()])]
        for path in lef_files:
            if not os.path.isfile(path):
                raise CheckError(f"no LEF at {path}")
            lef.read(path)

        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        print(f"floorplan {args.floorplan}, placement {args.placed}")

        core = check_outline(report, placed, lef, settings)
        check_utilization(report, floorplan, lef, settings, core_box(floorplan, lef))
        check_macros(report, placed, lef, settings, core)
        check_halos(report, placed, lef, settings)
        check_pins(report, placed, settings)
        check_scan(report, placed, lef, settings)
        check_layers(report, [floorplan, placed], settings)
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError, StopIteration) as error:
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        return 1

    print(f"{'floorplan check failed' if report.failures else 'floorplan check passed'}: "
          f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
