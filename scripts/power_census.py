#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_census.py: sign-off power by group, module and clock gate
# ----------------------------------------------------------------------------

import argparse
import functools
import gzip
import json
import re
import sys
import time
import tomllib
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

REPORT_TOLERANCE_MW = 0.1
SUM_TOLERANCE_MW = 1e-6
WIDE_BITS = 64
OPEN_DUTY = 0.9
LOW_LOADS = 0.1
CLAIM_EDGE_PJ = 1.345
CLAIM_MW = 123.0

TRUNK = re.compile(r"^clock_(root|line_\d+|split\w*|tap_\d+|pad_\w+|ring_pad_\w+|sram_\w+)$")
BUILDER = re.compile(r"^clkbuf_")
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file: {path}")
    return path


def read_text(path):
    path = need(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def mw(watts):
    return watts * 1e3


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    clock_pins: set = field(default_factory=set)
    storage: bool = False
    gate: bool = False
    memory: bool = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @functools.cached_property
    def kind(self):
        if self.memory:
            return "macro"
        if self.gate:
            return "gate"
        if self.storage:
            return "register"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "")
            if function.strip("()") == self.inputs[0]:
                return "buffer"
            if function.strip("()") in (f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
                return "inverter"
        return "logic"


LIBERTY_HEADER = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*"?([^)"]*?)"?\s*\)'
    r'|^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^;"]*?)"?\s*;',
    re.M,
)


def scan_liberty(path, cells):
    found = []
    cell = None
    pin = None
    for match in LIBERTY_HEADER.finditer(read_text(path)):
        group, argument, attribute, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(argument, Cell(argument))
            found.append(cell)
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = argument
        elif group in ("ff", "latch"):
            cell.storage = True
        elif group == "memory":
            cell.memory = True
        elif attribute == "clock_gating_integrated_cell":
            cell.gate = True
        elif pin is None:
            continue
        elif attribute == "direction":
            cell.pins[pin] = value.strip()
        elif attribute == "function":
            cell.functions[pin] = value.strip()
        elif attribute == "clock" and value.strip() == "true":
            cell.clock_pins.add(pin)
    if not found:
        raise Failure(f"no cell in {path}")
    return found


# Small Liberty files (the macros) are read whole, group by group
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')


def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\"]
    position = 0

    def group_body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                items.append((name, " ".join(value).strip('"'), None))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group_body()
                    position += 1
                    items.append((name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                raise Failure(f"unexpected Liberty token {tokens[position]!r}")
        return items

    try:
        items = group_body()
    except IndexError:
        raise Failure("Liberty text ends inside a group") from None
    if position != len(tokens):
        raise Failure("unbalanced braces in Liberty text")
    return items


def find(items, name):
    return [item for item in items if item[0] == name]


def attribute(items, name):
    values = [value for key, value, body in items if key == name and body is None]
    return values[0] if values else None


@dataclass
class MacroModel:
    name: str
    path: Path
    clock_pin: str
    rise_pj: float
    fall_pj: float
    table_note: str
    conditions: list
    leakage_uw: float


def energy_entry(group):
    index = [float(value) for value in attribute(group, "index_1")[0].split(",")] \
        if find(group, "index_1") else []
    values = [float(value) for value in find(group, "values")[0][1][0].split(",")]
    if len(set(values)) == 1:
        return values[0], f"flat table, {values[0]:g} pJ at every slew"
    # A slope-dependent table is taken at its slowest slew, the worst case
    return values[-1], f"entry at {index[-1]:g} ns slew ({values[-1]:g} pJ)"


def read_macro(path):
    library = parse_groups(read_text(path))
    if len(library) != 1 or library[0][0] != "library":
        raise Failure(f"{path}: no library group")
    body = library[0][2]
    unit = attribute(body, "leakage_power_unit")
    if unit != "1uW":
        raise Failure(f"{path}: leakage unit {unit}, expected 1uW")
    cells = find(body, "cell")
    if len(cells) != 1:
        raise Failure(f"{path}: expected one cell, found {len(cells)}")
    name, arguments, cell = cells[0]
    clock_pins = [item for item in find(cell, "pin") if attribute(item[2], "clock") == "true"]
    if len(clock_pins) != 1:
        raise Failure(f"{path}: expected one clock pin")
    pin = clock_pins[0]
    powers = find(pin[2], "internal_power")
    if not powers:
        raise Failure(f"{path}: clock pin {pin[1][0]} has no internal power")
    conditions = [attribute(power[2], "when") for power in powers if attribute(power[2], "when")]
    rise = [energy_entry(item[2]) for power in powers for item in find(power[2], "rise_power")]
    fall = [energy_entry(item[2]) for power in powers for item in find(power[2], "fall_power")]
    if len(rise) != 1 or len(fall) != 1:
        raise Failure(f"{path}: expected one rise and one fall power on the clock pin")
    note = rise[0][1] if rise[0][1] == fall[0][1] else f"rise {rise[0][1]}, fall {fall[0][1]}"
    leakage = float(attribute(cell, "cell_leakage_power") or 0.0)
    return MacroModel(arguments[0], path, pin[1][0], rise[0][0], fall[0][0], note, conditions, leakage)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


@dataclass
class Netlist:
    ports: dict = field(default_factory=dict)
    cells: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for escaped, word, constant, number, mark in VERILOG_TOKEN.findall(text):
        tokens.append(escaped or word or constant or number or mark)
    netlist = Netlist()
    modules = 0
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise Failure(f"netlist: expected {token!r}, found {tokens[position]!r}")
        position += 1

    def net_list():
        nonlocal position
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            position += 1
            nets = []
            while True:
                nets += net_list()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return nets
        name = tokens[position]
        position += 1
        if "'" in name:
            return [None]
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise Failure(f"netlist: part select on {name} is not read")
            name = f"{name}[{index}]"
            position += 3
        return [name]

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            modules += 1
            if modules > 1:
                raise Failure("netlist: more than one module, a flat netlist is expected")
            while tokens[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position])
                position += 1
            position += 1
            if word != "wire":
                for name in names:
                    if width is None:
                        netlist.ports[name] = word
                    else:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            netlist.ports[f"{name}[{bit}]"] = word
        elif word in ("assign", "supply0", "supply1", "tri"):
            raise Failure(f"netlist: '{word}' statements are not read")
        else:
            cell = word
            instance = tokens[position + 1]
            position += 2
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                connections[pin] = net_list()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            if instance in netlist.cells:
                raise Failure(f"netlist: instance {instance} twice")
            netlist.cells[instance] = cell
            netlist.pins[instance] = connections
    if modules != 1 or not netlist.cells:
        raise Failure("netlist: no module or no instance read")
    return netlist


@dataclass
class Connectivity:
    driver: dict = field(default_factory=dict)
    loads: dict = field(default_factory=lambda: defaultdict(list))


def connect(netlist, library):
    links = Connectivity()
    for port, direction in netlist.ports.items():
        if direction == "input":
            links.driver[port] = (None, port)
        else:
            links.loads[port].append((None, port))
    for instance, cell_name in netlist.cells.items():
        cell = library.get(cell_name)
        if cell is None:
            raise Failure(f"cell {cell_name} of {instance} is in no Liberty file")
        for pin, nets in netlist.pins[instance].items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise Failure(f"pin {pin} of {instance} is not in the Liberty of {cell_name}")
            for bit, net in enumerate(nets):
                if net is None:
                    continue
                name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if direction == "output":
                    if net in links.driver:
                        raise Failure(f"net {net} has two drivers")
                    links.driver[net] = (instance, name)
                else:
                    links.loads[net].append((instance, name))
    undriven = [net for net in links.loads if net not in links.driver]
    if undriven:
        raise Failure(f"{len(undriven)} nets have loads and no driver, e.g. {undriven[0]}")
    return links


# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
UNESCAPE = re.compile(r"\\(.)")


def read_activity(path):
    activity = {}
    unread = 0
    for line in read_text(path).splitlines():
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            unread += 1
            continue
        key = match.group(1)
        if "\\" in key:
            key = UNESCAPE.sub(r"\1", key)
        activity[key] = (float(match.group(2)), float(match.group(3)))
    if unread or not activity:
        raise Failure(f"{path}: {unread} activity lines not read, {len(activity)} read")
    return activity


@dataclass
class Power:
    cell: str
    internal: float
    switching: float
    leakage: float
    total: float


def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: row not read") from None
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} twice")
        rows[fields[0]] = Power(fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_signoff_clocks(path):
    members = set()
    sources = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:2] == ["GROUP", "clock"] and len(words) == 3:
            members.add(words[2])
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            sources[words[1]] = float(words[2])
    if not members or not sources:
        raise Failure(f"{path}: no clock group or no clock source")
    return members, sources


def liberty_list(path):
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", read_text(path))
    if not match:
        raise Failure(f"{path}: no list of Liberty files")
    return [Path(item) for item in re.findall(r'"([^"]*)"', match.group(1))]


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

@dataclass
class ClockCell:
    name: str
    kind: str
    root: str
    parent: str
    gate: str
    depth: int
    sinks: list = field(default_factory=list)
    children: list = field(default_factory=list)


def walk_clocks(sources, netlist, links, library):
    network = {}
    sink_of = {}
    stray = []
    for source in sources:
        if links.driver.get(source) != (None, source):
            raise Failure(f"clock source {source} is not an input port")
        frontier = [(source, None, None, 0)]
        while frontier:
            net, parent, gate, depth = frontier.pop()
            for instance, pin in links.loads.get(net, []):
                if instance is None:
                    stray.append((source, f"port {pin}"))
                    continue
                cell = library[netlist.cells[instance]]
                kind = cell.kind
                if kind in ("register", "macro") and pin in cell.clock_pins:
                    sink_of[instance] = (source, parent, gate)
                    if parent:
                        network[parent].sinks.append(instance)
                    continue
                if kind == "gate" and pin not in cell.clock_pins:
                    stray.append((source, f"{instance}/{pin}"))
                    continue
                if kind in ("register", "macro"):
                    stray.append((source, f"{instance}/{pin}"))
                    continue
                if instance in network:
                    raise Failure(f"clock cell {instance} is reached twice")
                below = instance if kind == "gate" else gate
                network[instance] = ClockCell(instance, kind, source, parent, gate, depth)
                if parent:
                    network[parent].children.append(instance)
                for output in cell.outputs:
                    out_net = netlist.pins[instance].get(output, [None])[0]
                    if out_net:
                        frontier.append((out_net, instance, below, depth + 1))
    return network, sink_of, stray


def level_of(cell):
    if cell.kind == "gate":
        return "clock gates (ICG)"
    if TRUNK.match(cell.name):
        return "trunk (clock_*)"
    if BUILDER.match(cell.name):
        return "builder (clkbuf_*)"
    return f"other {cell.kind}s"


def owners(network, sink_key):
    # Children are settled before their parents, deepest first
    owner = {}
    for cell in sorted(network.values(), key=lambda item: -item.depth):
        keys = {sink_key(sink) for sink in cell.sinks}
        keys |= {owner[child] for child in cell.children}
        owner[cell.name] = keys.pop() if len(keys) == 1 else None
    return owner


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def split_hierarchy(name):
    parts = []
    depth = 0
    start = 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def fold(path):
    return INDEX.sub("[*]", path)


def register_names(instance):
    parts = split_hierarchy(YOSYS_SUFFIX.sub("", instance))
    owner = ".".join(parts[:-1])
    module = fold(owner) or "(top)"
    register = TRAILING_INDEX.sub("", parts[-1])
    return owner, module, f"{module}.{register}" if owner else register


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_table(intro, header, rows, note=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.match(r"^[-+]?[\d.,]+%?$|^-$|^$", row[column]) for row in cells[1:])
               for column in range(len(header))]
    print()
    print(intro)
    print()
    for index, row in enumerate(cells):
        text = [value.rjust(width) if numeric[column] and column else value.ljust(width)
                for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(text).rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))
    if note:
        print(note)


def f3(value):
    return f"{value:.3f}"


def f4(value):
    return f"{value:.4f}"


def signed(value):
    return f"{round(value, 4) + 0.0:+.4f}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

@dataclass
class Design:
    library: dict
    macro_models: dict
    macro_estimate: dict
    netlist: Netlist
    activity: dict
    table: dict
    report: dict
    signoff_clock: set
    clock_rate: dict
    network: dict
    sink_of: dict
    stray: list


def load(run, limits_path):
    signoff = run / "signoff" / "rpe"
    power_dir = signoff / "power"
    report_path = need(signoff / "report.json")
    table_path = need(power_dir / "instances.tsv")
    clocks_log = need(power_dir / "clocks.log")
    power_tcl = need(power_dir / "power.tcl")
    activity_path = need(signoff / "activity" / "activity.tcl")
    netlist_path = need(run / "pnr" / "6_final.v")
    need(limits_path)

    report = json.loads(report_path.read_text())["figures"]
    limits = tomllib.loads(limits_path.read_text())
    macro_estimate = limits.get("power", {}).get("macro_mw")
    if not macro_estimate:
        raise Failure(f"{limits_path}: no power.macro_mw")

    library = {}
    macro_models = {}
    for path in liberty_list(power_tcl):
        if any(cell.memory for cell in scan_liberty(path, library)):
            model = read_macro(path)
            macro_models[model.name] = model

    netlist = read_netlist(netlist_path)
    links = connect(netlist, library)
    activity = read_activity(activity_path)
    table = read_power(table_path)
    signoff_clock, clock_periods = read_signoff_clocks(clocks_log)

    missing = [instance for instance in netlist.cells if instance not in table]
    if missing:
        raise Failure(f"no power row for {len(missing)} of {len(netlist.cells)} instances, e.g. {missing[0]}")
    orphans = [name for name, row in table.items() if name not in netlist.cells and row.total != 0.0]
    if orphans:
        raise Failure(f"no netlist instance for {len(orphans)} power rows with power, e.g. {orphans[0]}")
    for instance, cell in netlist.cells.items():
        if table[instance].cell != cell:
            raise Failure(f"{instance} is {cell} in the netlist and {table[instance].cell} in the table")

    clock_rate = {}
    for source in clock_periods:
        if source not in activity:
            raise Failure(f"clock port {source} has no activity")
        clock_rate[source] = activity[source][0] / 2.0

    network, sink_of, stray = walk_clocks(clock_periods, netlist, links, library)
    return Design(library, macro_models, macro_estimate, netlist, activity, table, report, signoff_clock,
                  clock_rate, network, sink_of, stray)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

PLURAL = {"buffer": "buffers", "inverter": "inverters", "gate": "ICGs", "logic": "logic cells"}

GROUP_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}


def group_table(design):
    table = design.table
    sums = {group: [0.0, 0.0, 0.0, 0.0, 0] for group in GROUP_FIGURES}
    macro_count = defaultdict(int)
    for instance, cell_name in design.netlist.cells.items():
        kind = design.library[cell_name].kind
        if kind == "macro":
            group = "macro"
            macro_count[cell_name] += 1
        elif kind == "register":
            group = "sequential"
        elif instance in design.network:
            group = "clock"
        else:
            group = "combinational"
        row = table[instance]
        entry = sums[group]
        entry[0] += row.internal
        entry[1] += row.switching
        entry[2] += row.leakage
        entry[3] += row.total
        entry[4] += 1

    unknown = [name for name in macro_count if name not in design.macro_estimate]
    if unknown:
        raise Failure(f"no macro_mw for {', '.join(unknown)} in the limits")
    estimate = sum(design.macro_estimate[name] * count for name, count in macro_count.items())

    table_total = sum(row.total for row in table.values())
    group_total = sum(entry[3] for entry in sums.values())
    if abs(mw(table_total - group_total)) > SUM_TOLERANCE_MW:
        raise Failure(f"groups add to {mw(group_total):.6f} mW, the table to {mw(table_total):.6f} mW")

    report = design.report
    rows = []
    apart = []
    for group, figure in GROUP_FIGURES.items():
        internal, switching, leakage, total, count = sums[group]
        added = estimate if group == "macro" else 0.0
        ours = mw(total) + added
        theirs = report[figure]
        if abs(ours - theirs) > REPORT_TOLERANCE_MW:
            apart.append(f"{group} {ours:.3f} mW against {theirs:.3f} mW")
        rows.append([group, count, f3(mw(internal)), f3(mw(switching)), f3(mw(leakage)), f3(added),
                     f3(ours), f3(theirs), signed(ours - theirs)])
    parts = [sum(entry[column] for entry in sums.values()) for column in range(3)]
    total_ours = mw(group_total) + estimate
    checks = [
        ("internal", mw(parts[0]), report["internal_power_mw"]),
        ("switching", mw(parts[1]), report["switching_power_mw"]),
        ("leakage", mw(parts[2]), report["leakage_power_mw"]),
        ("total", total_ours, report["power_mw"]),
    ]
    for name, ours, theirs in checks:
        if abs(ours - theirs) > REPORT_TOLERANCE_MW:
            apart.append(f"{name} {ours:.3f} mW against {theirs:.3f} mW")
    rows.append(["total", sum(entry[4] for entry in sums.values()), f3(mw(parts[0])), f3(mw(parts[1])),
                 f3(mw(parts[2])), f3(estimate), f3(total_ours), f3(report["power_mw"]),
                 signed(total_ours - report["power_mw"])])
    print_table(
        "1. Power by sign-off's groups (mW), summed from the instance table and checked against "
        "report.json; macros add the requirements' estimate.",
        ["group", "cells", "internal", "switching", "leakage", "estimate", "total", "report", "diff"],
        rows,
    )

    network = design.network
    ours_only = sorted(set(network) - design.signoff_clock)
    theirs_only = sorted(design.signoff_clock - set(network))
    by_kind = defaultdict(int)
    for cell in network.values():
        by_kind[cell.kind] += 1
    print()
    print(f"Sign-off counts as clock every cell with a clock on an output pin (clocks.log, "
          f"{len(design.signoff_clock)} cells). The walk from {', '.join(design.clock_rate)} through "
          f"{' and '.join(f'{count} {PLURAL[kind]}' for kind, count in sorted(by_kind.items()))} finds "
          f"{len(network)}.")
    print(f"  on the walk only: {len(ours_only)} ({mw(sum(table[n].total for n in ours_only)):.4f} mW), "
          f"in sign-off's list only: {len(theirs_only)} "
          f"({mw(sum(table[n].total for n in theirs_only if n in table)):.4f} mW)")
    for name in (ours_only + theirs_only)[:10]:
        print(f"  {name} {table[name].cell if name in table else '?'}")
    print(f"  clock and combinational together {mw(sums['clock'][3] + sums['combinational'][3]):.3f} mW")
    if design.stray:
        print(f"  clock nets also reach {len(design.stray)} pins that are not clock pins, "
              f"e.g. {design.stray[0][1]}")
    if apart:
        raise Failure(f"groups apart from report.json by more than {REPORT_TOLERANCE_MW} mW: "
                      + "; ".join(apart))
    return sums, macro_count, estimate


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macro_table(design, macro_count, estimate):
    table = design.table
    activity = design.activity
    rows = []
    claimed = 0.0
    if_enabled = 0.0
    kinds = sorted(macro_count, key=lambda name: -macro_count[name])
    totals = [0.0] * 7
    for name in kinds:
        model = design.macro_models[name]
        instances = [instance for instance, cell in design.netlist.cells.items() if cell == name]
        clock_w = 0.0
        enabled_w = 0.0
        for instance in instances:
            for pin in (model.clock_pin, "ce_in"):
                if f"{instance}.{pin}" not in activity:
                    raise Failure(f"no activity on {instance}.{pin}")
            edges_w = (model.rise_pj + model.fall_pj) * 1e-12 * activity[f"{instance}.{model.clock_pin}"][0] / 2
            clock_w += edges_w
            enabled_w += edges_w * activity[f"{instance}.ce_in"][1]
        internal = sum(table[instance].internal for instance in instances)
        switching = sum(table[instance].switching for instance in instances)
        leakage = sum(table[instance].leakage for instance in instances)
        if clock_w > internal * (1 + 1e-6):
            raise Failure(f"{name}: clock pin power {mw(clock_w):.3f} mW is over the internal power")
        added = design.macro_estimate[name] * len(instances)
        liberty = mw(internal + switching + leakage)
        values = [mw(clock_w), mw(internal - clock_w), mw(switching), mw(leakage), liberty, added,
                  liberty + added]
        totals = [a + b for a, b in zip(totals, values)]
        claimed += clock_w
        if_enabled += enabled_w
        rows.append([name, len(instances), f"{model.rise_pj:g}/{model.fall_pj:g}"] + [f3(value) for value in values])
    rows.append(["total", sum(macro_count.values()), ""] + [f3(value) for value in totals])
    print_table(
        "2. Macro power by kind (mW): clock pin from the Liberty energy (rise/fall, pJ) times the clk "
        "pin's edges, the rest of the internal power, switching, leakage, and sign-off's added estimate.",
        ["macro", "count", "clk pJ", "clk pin", "other pins", "switching", "leakage", "Liberty",
         "estimate", "total"],
        rows,
    )

    models = [design.macro_models[name] for name in kinds]
    for model in models:
        when = ", ".join(model.conditions) if model.conditions else "no when condition"
        print(f"  {model.name}: {model.path.name}, {model.clock_pin} pin {model.table_note}, {when}, "
              f"leakage {model.leakage_uw:g} uW")
    edge_pj = {model.rise_pj for model in models} | {model.fall_pj for model in models}
    macros = sum(macro_count.values())
    rate = design.clock_rate[next(iter(design.clock_rate))]
    conditions = any(model.conditions for model in models)
    verdict = "confirmed" if edge_pj == {CLAIM_EDGE_PJ} and not conditions \
        and abs(mw(claimed) - CLAIM_MW) < 1.0 else "corrected"
    print(f"  Claim of {CLAIM_EDGE_PJ:g} pJ per clock edge whatever ce_in, about {CLAIM_MW:g} mW for "
          f"{macros} macros: {verdict}.")
    print(f"  Edge energy {', '.join(f'{value:g}' for value in sorted(edge_pj))} pJ, both edges charged, "
          f"{2 * max(edge_pj):g} pJ a cycle; {macros} x {2 * max(edge_pj):g} pJ x {rate / 1e9:.5f} GHz "
          f"= {mw(claimed):.2f} mW on the clk pins.")
    print(f"  Charged only in cycles with ce_in high (mean duty {if_enabled / claimed:.3f}) it would be "
          f"{mw(if_enabled):.2f} mW.")
    print(f"  The clk pins alone ({mw(claimed):.1f} mW) exceed the requirements' estimate "
          f"({estimate:.1f} mW) that sign-off adds on top of them.")


# ----------------------------------------------------------------------------
# Clock network by level
# ----------------------------------------------------------------------------

LEVEL_ORDER = ["trunk (clock_*)", "builder (clkbuf_*)", "clock gates (ICG)"]


def clock_table(design):
    table = design.table
    levels = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for cell in design.network.values():
        side = "-" if cell.kind == "gate" else "below" if cell.gate else "above"
        row = table[cell.name]
        entry = levels[(cell.root, level_of(cell), side)]
        entry[0] += 1
        entry[1] += row.internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += row.total

    def order(key):
        rank = LEVEL_ORDER.index(key[1]) if key[1] in LEVEL_ORDER else len(LEVEL_ORDER)
        return (key[0] != "clk", key[0], rank, key[1], key[2])

    def line(clock, level, side, entries):
        return [clock, level, side, sum(entry[0] for entry in entries),
                f3(mw(sum(entry[1] for entry in entries))), f3(mw(sum(entry[2] for entry in entries))),
                f4(mw(sum(entry[3] for entry in entries))), f3(mw(sum(entry[4] for entry in entries)))]

    rows = [line(*key, [levels[key]]) for key in sorted(levels, key=order)]
    for side, label in (("above", "above the gates"), ("-", "the gates"), ("below", "below the gates")):
        rows.append(line("all", label, "", [entry for key, entry in levels.items() if key[2] == side]))
    rows.append(line("all", "clock network", "", list(levels.values())))
    print_table(
        "3. Clock network power by level (mW); 'below' is the part fed from an ICG output.",
        ["clock", "level", "side", "cells", "internal", "switching", "leakage", "total"],
        rows,
    )


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

@dataclass
class Register:
    name: str
    owner: str
    module: str
    group: str
    power: Power
    gate: str
    loads: float
    enable: float


def read_registers(design):
    registers = {}
    for instance, cell_name in design.netlist.cells.items():
        cell = design.library[cell_name]
        if cell.kind != "register":
            continue
        if instance not in design.sink_of:
            raise Failure(f"register {instance} has no clock path to {', '.join(design.clock_rate)}")
        root, _, gate = design.sink_of[instance]
        outputs = [f"{instance}.{pin}" for pin in cell.outputs
                   if design.netlist.pins[instance].get(pin, [None])[0]]
        if not outputs or any(key not in design.activity for key in outputs):
            raise Failure(f"register {instance} has no output activity")
        loads = max(design.activity[key][0] for key in outputs) / design.clock_rate[root]
        enable = 1.0
        if gate:
            if f"{gate}.ENA" not in design.activity:
                raise Failure(f"no activity on {gate}.ENA")
            enable = design.activity[f"{gate}.ENA"][1]
        owner, module, group = register_names(instance)
        registers[instance] = Register(instance, owner, module, group, design.table[instance], gate, loads,
                                       enable)
    if not registers:
        raise Failure("no register found")
    return registers


def leaf_shares(design, registers):
    share = defaultdict(float)
    for cell in design.network.values():
        if not cell.sinks:
            continue
        portion = design.table[cell.name].total / (len(cell.sinks) + len(cell.children))
        for sink in cell.sinks:
            if sink in registers:
                share[sink] += portion
    return share


def summarize(design, registers, share, sequential_total, key_of, label, limit):
    owner = owners(design.network, lambda sink: key_of(registers[sink]) if sink in registers else sink)
    own_clock = defaultdict(float)
    for name, key in owner.items():
        if key is not None:
            own_clock[key] += design.table[name].total
    groups = defaultdict(list)
    for register in registers.values():
        groups[key_of(register)].append(register)

    rows = []
    flagged = []
    summed = 0.0
    for key, members in groups.items():
        count = len(members)
        sequential = sum(member.power.total for member in members)
        summed += sequential
        per_instance = defaultdict(int)
        for member in members:
            per_instance[member.owner] += 1
        width = max(per_instance.values())
        gated = [member for member in members if member.gate]
        gates = sorted({fold(member.gate) for member in gated})
        if not gated:
            gate_text = "ungated"
        elif len(gates) == 1:
            gate_text = split_hierarchy(gates[0])[-2]
            if len(gated) < count:
                gate_text += f" ({len(gated)}/{count})"
        else:
            gate_text = f"{len(gates)} gates ({len(gated)}/{count})"
        duty = sum(member.enable for member in gated) / len(gated) if gated else None
        clocked = sum(member.enable for member in members) / count
        loads = sum(member.loads for member in members) / count
        leaf = sum(share[member.name] for member in members)
        saving = sequential * (1.0 - loads) + leaf
        mark = ""
        if width >= WIDE_BITS and clocked >= OPEN_DUTY and loads < LOW_LOADS:
            mark = "*"
            flagged.append((key, width, len(per_instance), clocked, loads))
        rows.append((saving, sequential, count, [
            mark, key, count, width, f3(mw(sequential)), f3(mw(own_clock.get(key, 0.0))), f3(mw(leaf)),
            gate_text, "-" if duty is None else f3(duty), f4(loads), f3(mw(saving))]))
    if abs(mw(summed - sequential_total)) > SUM_TOLERANCE_MW:
        raise Failure(f"registers by {label} add to {mw(summed):.6f} mW, the sequential group to "
                      f"{mw(sequential_total):.6f} mW")

    rows.sort(key=lambda item: -item[0])
    shown = rows[:limit] if limit else rows
    printed = [row[3] for row in shown]
    rest = rows[len(shown):]
    if rest:
        printed.append(["", f"{len(rest)} more {label}s", sum(row[2] for row in rest), "",
                        f3(mw(sum(row[1] for row in rest))), "", "", "", "", "",
                        f3(mw(sum(row[0] for row in rest)))])
    printed.append(["", "all registers", len(registers), "", f3(mw(summed)), "", "", "", "", "",
                    f3(mw(sum(row[0] for row in rows)))])
    return printed, flagged


REGISTER_HEADER = ["", "name", "bits", "width", "seq mW", "own clk mW", "leaf mW", "gate", "ENA duty",
                   "loads/cyc", "save mW"]


def register_tables(design, sequential_total, limit):
    registers = read_registers(design)
    share = leaf_shares(design, registers)
    explain = (
        "width = most bits in one instance; own clk = buffers and ICGs whose every sink is in the row;\n"
        "leaf = its share, by sink count, of the cells driving its clock pins; ENA duty = mean over its\n"
        "gated bits; loads/cyc = mean Q transitions per clock cycle; save = seq x (1 - loads) + leaf;\n"
        f"* = width at least {WIDE_BITS}, clocked (ungated, or by ENA duty) in at least {OPEN_DUTY:.0%} of "
        f"cycles, under {LOW_LOADS} loads per cycle"
    )
    rows, _ = summarize(design, registers, share, sequential_total, lambda register: register.module,
                        "module", limit)
    print_table(
        "4a. Registers by module (indices folded), sorted by the power saved if clocked only when "
        "they load.",
        REGISTER_HEADER, rows, note=explain,
    )
    rows, flagged = summarize(design, registers, share, sequential_total, lambda register: register.group,
                              "register group", limit)
    print_table("4b. Registers by group (name without bit index), sorted the same way.",
                REGISTER_HEADER, rows, note=explain)
    print()
    print(f"{len(flagged)} wide groups are clocked in cycles in which they load nothing:")
    for key, width, instances, clocked, loads in flagged:
        print(f"  {key}: {instances} x {width} bits, clocked in {clocked:.0%} of cycles, "
              f"{loads:.4f} loads per cycle")


def census(run, limits_path, limit):
    design = load(run, limits_path)
    sums, macro_count, estimate = group_table(design)
    macro_table(design, macro_count, estimate)
    clock_table(design)
    register_tables(design, sums["sequential"][3], limit)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, module and clock gate")
    parser.add_argument("run", type=Path, help="run folder holding signoff/rpe and pnr")
    parser.add_argument("--limits", type=Path,
                        default=Path(__file__).resolve().parent.parent / "signoff" / "rpe.limits.toml",
                        help="sign-off limits with power.macro_mw")
    parser.add_argument("--rows", type=int, default=40, help="rows of each register table, 0 for all")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        status = census(args.run, args.limits, args.rows)
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print()
    print(f"Run time {time.monotonic() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
