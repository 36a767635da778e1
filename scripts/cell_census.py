#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_census.py: cells the layout flow adds over synthesis
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
import time


class CensusError(Exception):
    pass


STAGES = ["1_floorplan", "2_place", "3_cts", "4_groute", "5_route", "5_eco", "6_final"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def open_text(path):
    if not os.path.isfile(path):
        raise CensusError(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIB_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*[,)]")
LIB_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Library:
    """Pin directions and the sequential kind of every cell."""

    def __init__(self):
        self.pins = {}
        self.clocks = {}
        self.kind = {}
        self.buses = {}
        self.bus_types = {}

    def read(self, path):
        stack = []
        cell = None
        pin = None
        bus_type = None
        with open_text(path) as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                group = LIB_GROUP.match(line) if opens else None
                if group:
                    name, argument = group.group(1), group.group(2).strip()
                    stack.append(name)
                    if name == "cell":
                        cell = argument
                        pin = None
                        self.pins[cell] = {}
                        self.clocks[cell] = set()
                        self.kind[cell] = "logic"
                        self.buses[cell] = {}
                    elif name == "type" and cell is None:
                        bus_type = argument
                        self.bus_types[bus_type] = [0, 0]
                    elif name in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = argument
                        self.pins[cell][pin] = None
                    elif name in ("ff", "ff_bank") and cell is not None:
                        self.kind[cell] = "flop"
                    elif name in ("latch", "latch_bank") and cell is not None:
                        self.kind[cell] = "latch"
                    elif name == "memory" and cell is not None:
                        self.kind[cell] = "macro"
                    stack.extend(["{"] * (opens - 1))
                elif opens:
                    stack.extend(["{"] * opens)
                else:
                    attribute = LIB_ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "clock_gating_integrated_cell" and cell is not None:
                            self.kind[cell] = "gate"
                        elif pin is not None and len(stack) == 3:
                            if key == "direction":
                                self.pins[cell][pin] = value
                            elif key == "clock" and value == "true":
                                self.clocks[cell].add(pin)
                            elif key == "bus_type":
                                self.buses[cell][pin] = value
                        elif bus_type is not None and len(stack) == 2:
                            if key == "bit_from":
                                self.bus_types[bus_type][0] = int(value)
                            elif key == "bit_to":
                                self.bus_types[bus_type][1] = int(value)
                for _ in range(closes):
                    if not stack:
                        raise CensusError(f"{path}: unbalanced braces")
                    name = stack.pop()
                    if name == "cell":
                        cell = None
                    elif name in ("pin", "bus"):
                        pin = None
                    elif name == "type":
                        bus_type = None
        if stack:
            raise CensusError(f"{path}: {len(stack)} groups left open")

    def finish(self):
        """Expand buses into bit pins and check that every pin has a direction."""
        for cell, pins in self.pins.items():
            for pin, direction in list(pins.items()):
                if direction not in ("input", "output", "inout", "internal"):
                    raise CensusError(f"cell {cell} pin {pin}: no direction")
            for bus, type_name in self.buses[cell].items():
                if type_name not in self.bus_types:
                    raise CensusError(f"cell {cell}: no bus type {type_name}")
                first, last = self.bus_types[type_name]
                step = -1 if first > last else 1
                bits = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
                for bit in bits:
                    pins[bit] = pins[bus]
                self.buses[cell][bus] = bits

    def cell(self, master):
        """The Liberty cell of a master; other threshold voltages share the RVT pins."""
        if master in self.pins:
            return master
        base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if base in self.pins:
            return base
        raise CensusError(f"no Liberty cell for {master}")


def read_library(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(folder):
        raise CensusError(f"missing folder {folder}")
    names = [name for name in os.listdir(folder)
             if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_FF_nldm_\d+\.lib(\.gz)?$", name)]
    names += ["fakeram_256x64.lib", "fakeram7_128x64.lib", "fakeram7_64x256.lib"]
    library = Library()
    for path in sorted({os.path.realpath(os.path.join(folder, name)) for name in names}):
        library.read(path)
    library.finish()
    return library


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_components(path):
    """Instance name to master, from the COMPONENTS section alone."""
    components = {}
    declared = None
    entry = ""
    with open_text(path) as handle:
        for line in handle:
            if declared is None:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                elif words[:1] == ["NETS"] or words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            words = entry.split()
            entry = ""
            if len(words) < 3 or words[0] != "-":
                raise CensusError(f"{path}: unparsed component {' '.join(words)[:80]}")
            components[unescape(words[1])] = words[2]
        else:
            if declared is not None:
                raise CensusError(f"{path}: COMPONENTS not closed")
    if declared is None:
        raise CensusError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise CensusError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+)|([(){},.;:\[\]]))")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class Netlist:
    """A flat netlist: instances, their pin nets, and the ports."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.read(path)

    def tokens(self, text):
        position = 0
        length = len(text)
        while position < length:
            match = TOKEN.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    return
                line = text.count("\n", 0, position) + 1
                raise CensusError(f"{self.path}:{line}: unparsed text {text[position:position + 40]!r}")
            position = match.end()
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                yield "name", escaped[1:]
            elif word is not None:
                yield "name", word
            elif number is not None:
                yield "number", number
            else:
                yield "mark", mark

    def read(self, path):
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\b", text, flags=re.M)
        if len(modules) != 1:
            raise CensusError(f"{path}: {len(modules)} modules, a flat netlist has one")
        statement = []
        for token in self.tokens(text):
            if token == ("mark", ";"):
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement and statement != [("name", "endmodule")]:
            raise CensusError(f"{path}: unparsed text at the end")
        if not self.masters:
            raise CensusError(f"{path}: no instances")

    def statement(self, tokens):
        if tokens and tokens[0] == ("name", "endmodule"):
            tokens = tokens[1:]
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            return
        if head in DECLARATIONS:
            if head in ("input", "output", "inout"):
                self.declare_ports(head, tokens[1:])
            return
        if head == "assign":
            raise CensusError(f"{self.path}: assign statements are not read ({' '.join(t for _, t in tokens[:6])})")
        if len(tokens) < 4 or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
            raise CensusError(f"{self.path}: unparsed statement {' '.join(t for _, t in tokens[:8])}")
        master, name = head, tokens[1][1]
        if name in self.masters:
            raise CensusError(f"{self.path}: instance {name} declared twice")
        self.masters[name] = master
        connections = {}
        index = 3
        while index < len(tokens) and tokens[index] != ("mark", ")"):
            if tokens[index] == ("mark", ","):
                index += 1
                continue
            if tokens[index] != ("mark", ".") or tokens[index + 2] != ("mark", "("):
                raise CensusError(f"{self.path}: instance {name}: unparsed connection")
            pin = tokens[index + 1][1]
            index += 3
            nets = []
            depth = 0
            while True:
                kind, value = tokens[index]
                index += 1
                if (kind, value) == ("mark", "{"):
                    depth += 1
                elif (kind, value) == ("mark", "}"):
                    depth -= 1
                elif (kind, value) == ("mark", ")") and depth == 0:
                    break
                elif kind == "name":
                    if tokens[index] == ("mark", "["):
                        if tokens[index + 2] != ("mark", "]"):
                            raise CensusError(f"{self.path}: instance {name} pin {pin}: part select")
                        value = f"{value}[{tokens[index + 1][1]}]"
                        index += 3
                    nets.append(value)
                elif kind == "number":
                    nets.append(None)
                elif (kind, value) != ("mark", ","):
                    raise CensusError(f"{self.path}: instance {name} pin {pin}: unparsed {value}")
            connections[pin] = nets
        self.pins[name] = connections

    def declare_ports(self, direction, tokens):
        width = None
        names = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if (kind, value) == ("mark", "["):
                first, last = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                width = (first, last)
                index += 5
                continue
            if kind == "name":
                names.append(value)
            index += 1
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                step = -1 if width[0] > width[1] else 1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Drivers and loads of every net of the final netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.cell = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads.setdefault(port, []).append(("port", port))
        for name, master in netlist.masters.items():
            cell = library.cell(master)
            self.cell[name] = cell
            directions = library.pins[cell]
            buses = library.buses[cell]
            inputs = {}
            outputs = {}
            for pin, nets in netlist.pins[name].items():
                bits = buses.get(pin, [pin])
                if len(bits) != len(nets):
                    raise CensusError(f"instance {name} pin {pin}: {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    if net is None:
                        continue
                    direction = directions.get(bit)
                    if direction == "input":
                        inputs[bit] = net
                        self.loads.setdefault(net, []).append((name, bit))
                    elif direction == "output":
                        outputs[bit] = net
                        if net in self.driver:
                            raise CensusError(f"net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        raise CensusError(f"instance {name} ({master}): pin {bit} has no direction")
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def kind(self, name):
        return self.library.kind[self.cell[name]]

    def clock_pins(self, name):
        return self.library.clocks[self.cell[name]]

    def through(self, name):
        """True for a cell with one input and one output (buffer, inverter, delay cell)."""
        return self.kind(name) == "logic" and len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1

    def sequential(self, name):
        return self.kind(name) in ("flop", "latch", "gate", "macro")


# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

TAP = re.compile(r"^clock_tap_(\d+)$")


def clock_sources(graph):
    """Tap (clock_tap_<k>) or ring_clk above the clock pin of every sequential cell."""
    sources = {}
    for name in graph.netlist.masters:
        if not graph.sequential(name):
            continue
        pins = graph.clock_pins(name)
        if len(pins) != 1:
            raise CensusError(f"{name}: {len(pins)} clock pins")
        net = graph.inputs[name].get(next(iter(pins)))
        if net is None:
            raise CensusError(f"{name}: clock pin not connected")
        source = None
        passed = set()
        while True:
            driver = graph.driver.get(net)
            if driver is None:
                raise CensusError(f"{name}: clock net {net} has no driver")
            cell, pin = driver
            if cell in passed:
                raise CensusError(f"{name}: clock loop through {cell}")
            passed.add(cell)
            if cell == "port":
                if pin == "ring_clk":
                    source = "ring"
                elif pin != "clk":
                    raise CensusError(f"{name}: clocked from port {pin}")
                break
            tap = TAP.match(cell)
            if tap and source is None:
                source = int(tap.group(1))
            if graph.kind(cell) == "gate":
                net = graph.inputs[cell]["CLK"]
            elif graph.through(cell):
                net = next(iter(graph.inputs[cell].values()))
            else:
                raise CensusError(f"{name}: clock passes {cell} ({graph.netlist.masters[cell]})")
        sources[name] = source
    return sources


# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------

BUILDER = "clock tree buffers (builder)"
PROJECT = "clock trunk, tap, pad and SRAM buffers"

# Kinds in order of precedence: name pattern (None for any) and master pattern
KINDS = [
    (BUILDER, r"clkbuf_\S+", r"(BUF|INV|CKINV)"),
    (PROJECT, r"clock_(root|line_\d+|split(_\d+_\d+)?|tap_\d+|pad_\d+_\d+"
                                               r"|ring_pad_\d+|sram_\d+)", r"(BUF|INV|CKINV)"),
    ("clock gates", None, r"ICG"),
    ("delay cells (HB), hold repair", r"hold\d+", r"HB\dxp67_"),
    ("delay cells (HB), port and scan names", r"(input\d+|output\d+|scan_in_buffer_\d+)", r"HB\dxp67_"),
    ("hold buffers, not HB", r"hold\d+", r"(BUF|INV)"),
    ("setup and design-rule buffers, inverters", r"(rebuffer|load_slew)\d+", r"(BUF|INV|CKINV)"),
    ("scan buffers", r"scan_(en_buffer_\d+_\d+|in_buffer_\d+|out_buffer_\d+)", r"BUF"),
    ("port buffers", r"(input|output)\d+", r"BUF"),
    ("remapped logic", r"remap\d+", r"(?!ICG|DFF|SDF|DLL|DHL|fakeram)"),
    ("rest: scan lockup latches", r"scan_lockup_\d+", r"DLL"),
]
KIND_PATTERNS = [(label, re.compile(name + "$") if name else None, re.compile(master))
                 for label, name, master in KINDS]
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


def kind_of(name, master):
    for label, name_pattern, master_pattern in KIND_PATTERNS:
        if (name_pattern is None or name_pattern.match(name)) and master_pattern.match(master):
            return label
    raise CensusError(f"added instance {name} ({master}) fits no kind")


def size_and_vt(master):
    match = re.match(r"^(.*?)_ASAP7_75t_(\w+)$", master)
    if not match:
        return master, ""
    return match.group(1), match.group(2)


def function(cell):
    return re.sub(r"^CKINVDC", "INV", re.sub(r"(x\d+[pf]?\d*f?|xp\d+)$", "", cell))


def resize_kind(before, after):
    cell_before, vt_before = size_and_vt(before)
    cell_after, vt_after = size_and_vt(after)
    if cell_before.startswith("DFFHQN") and cell_after.startswith("SDFH"):
        return "resized: scan swap, DFFHQN to SDFH" + ("" if vt_before == vt_after else " and Vt")
    if function(cell_before) != function(cell_after):
        return "resized: other function"
    if cell_before == cell_after:
        return "resized: Vt only"
    if vt_before == vt_after:
        return "resized: drive only"
    return "resized: drive and Vt"


def first_stage(name, stages):
    for stage, components in stages.items():
        if name in components:
            return stage
    raise CensusError(f"{name} is in no DEF")


# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

CLASSES = ["scan input", "SRAM input pin", "input port path", "ring", "MBIST only",
           "same tap", "across taps", "other"]
MBIST = re.compile(r"(^|\.)(u_mbist|u_sram)\.")


def is_delay(name, master):
    return name.startswith("hold") or master.startswith("HB")


def forward(graph, name, depth, limit):
    """Pins that a cell reaches through buffers, inverters and delay cells, and
    past them through combinational logic up to depth cells."""
    endpoints = set()
    seen = {name}
    front = [(net, 0) for net in graph.outputs[name].values()]
    while front:
        net, level = front.pop()
        for cell, pin in graph.loads.get(net, []):
            if cell == "port":
                endpoints.add(("port", pin))
            elif graph.sequential(cell):
                endpoints.add((cell, pin))
            elif cell not in seen:
                seen.add(cell)
                step = 0 if graph.through(cell) else 1
                if level + step > depth or len(seen) > limit:
                    endpoints.add(("bound", cell))
                    continue
                for out in graph.outputs[cell].values():
                    front.append((out, level + step))
    return endpoints


def chain_input(graph, name):
    """Net at the input of the run of buffers, inverters and delay cells that holds name."""
    net = next(iter(graph.inputs[name].values()))
    seen = {name}
    while True:
        cell, _ = graph.driver[net]
        if cell == "port" or cell in seen or not graph.through(cell):
            return net
        seen.add(cell)
        net = next(iter(graph.inputs[cell].values()))


def launchers(graph, net, depth, limit):
    """Sequential cells and input ports nearest to a net, walking back through
    combinational logic, at most depth cells deep."""
    level = 0
    front = [net]
    seen = set()
    while front and level <= depth and len(seen) <= limit:
        found = set()
        following = []
        for current in front:
            cell, pin = graph.driver[current]
            if cell == "port":
                found.add(("port", pin))
            elif graph.sequential(cell):
                found.add((cell, pin))
            elif cell not in seen:
                seen.add(cell)
                following.extend(graph.inputs[cell].values())
        if found:
            return found
        front = following
        level += 1
    return set()


class DelayClassifier:
    def __init__(self, graph, sources, depth, limit):
        self.graph = graph
        self.sources = sources
        self.depth = depth
        self.limit = limit
        self.starts = {}
        self.unresolved = []
        self.mixed = {}
        self.ring = {}

    def classify(self, name):
        graph = self.graph
        classes = set()
        captures = set()
        bounded = False
        for cell, pin in forward(graph, name, self.depth, self.limit):
            if cell == "bound":
                bounded = True
                continue
            if cell == "port":
                captures.add(("port", pin))
                continue
            kind = graph.kind(cell)
            master = graph.netlist.masters[cell]
            if pin in graph.clock_pins(cell):
                self.unresolved.append((name, "reaches a clock pin"))
                classes.add("other")
            elif kind == "flop" and pin == "SI" or kind == "latch" and master.startswith("DLL"):
                classes.add("scan input")
            elif kind == "macro":
                classes.add("SRAM input pin")
            else:
                captures.add((cell, pin))
        if captures:
            classes.add(self.path_class(name, captures))
        if not classes:
            classes.add("other")
            self.unresolved.append((name, "bound" if bounded else "no endpoint"))
        chosen = next(label for label in CLASSES if label in classes)
        if len(classes) > 1:
            key = " + ".join(label for label in CLASSES if label in classes)
            self.mixed[key] = self.mixed.get(key, 0) + 1
        return chosen

    def path_class(self, name, captures):
        net = chain_input(self.graph, name)
        if net not in self.starts:
            self.starts[net] = launchers(self.graph, net, self.depth, self.limit)
        starts = self.starts[net]
        if not starts:
            self.unresolved.append((name, "no launching cell within the depth"))
            return "other"
        if any(cell == "port" for cell, _ in starts):
            return "input port path"
        capture_cells = [cell for cell, _ in captures if cell != "port"]
        if not capture_cells:
            self.unresolved.append((name, "reaches output ports only"))
            return "other"
        launch_cells = [cell for cell, _ in starts]
        launch = {self.sources[cell] for cell in launch_cells}
        capture = {self.sources[cell] for cell in capture_cells}
        if "ring" in launch | capture:
            key = ("ring" if launch == {"ring"} else "clk" if "ring" not in launch else "both") + " to " + \
                  ("ring" if capture == {"ring"} else "clk" if "ring" not in capture else "both")
            self.ring[key] = self.ring.get(key, 0) + 1
            return "ring"
        if all(MBIST.search(cell) for cell in launch_cells + capture_cells):
            return "MBIST only"
        if None in launch | capture:
            self.unresolved.append((name, "register on clk outside the taps"))
            return "other"
        return "same tap" if len(launch | capture) == 1 else "across taps"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows):
    print()
    print(title)
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    for number, row in enumerate(cells):
        line = row[0].ljust(widths[0]) + "".join("  " + value.rjust(width)
                                                   for value, width in zip(row[1:], widths[1:]))
        print(line.rstrip())
        if number == 0:
            print("-" * len(line.rstrip()))


def number(value):
    return f"{value:,}"


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

def read_inputs(build, platform):
    paths = {stage: os.path.join(build, "pnr", f"{stage}.def") for stage in STAGES}
    paths["synthesis"] = os.path.join(build, "synth", "rpe_top.v")
    paths["final netlist"] = os.path.join(build, "pnr", "6_final.v")
    paths["eco changes"] = os.path.join(build, "pnr", "reports", "5_eco_changes.rpt")
    for path in paths.values():
        if not os.path.isfile(path):
            raise CensusError(f"missing file {path}")

    library = read_library(platform)
    stages = {}
    for stage in STAGES:
        components = read_components(paths[stage])
        for name, master in components.items():
            if not PHYSICAL.match(master):
                library.cell(master)
        stages[stage] = {name: master for name, master in components.items() if not PHYSICAL.match(master)}
    synthesis = Netlist(paths["synthesis"])
    final = Netlist(paths["final netlist"])
    if final.masters != stages["6_final"]:
        differ = set(final.masters.items()) ^ set(stages["6_final"].items())
        raise CensusError(f"final netlist and final DEF differ in {len(differ)} instances")
    check_eco(paths["eco changes"], stages["5_route"], stages["5_eco"])
    return library, stages, synthesis, final


def check_eco(path, before, after):
    """The ECO report must list exactly the changes between the routed and ECO DEFs."""
    listed = {}
    with open_text(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["change"]:
            raise CensusError(f"{path}: no header line")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[0] not in ("added", "resized", "removed"):
                raise CensusError(f"{path}: unparsed line {line.strip()}")
            listed[words[3]] = (words[0], words[2])
    found = {}
    for name, master in after.items():
        if name not in before:
            found[name] = ("added", master)
        elif before[name] != master:
            found[name] = ("resized", master)
    for name in before:
        if name not in after:
            found[name] = ("removed", "-")
    if listed != found:
        raise CensusError(f"{path}: {len(set(listed.items()) ^ set(found.items()))} changes differ from the DEFs")


def census_added(synthesis, stages, final):
    synthesized = synthesis.masters
    finished = final.masters
    rows = {label: [0] * len(STAGES) for label, _, _ in KINDS}
    kinds = {}
    for name, master in finished.items():
        if name in synthesized:
            continue
        label = kind_of(name, master)
        kinds[name] = label
        rows[label][STAGES.index(first_stage(name, stages))] += 1

    removed = {"removed: buffers and inverters": [0] * len(STAGES),
               "removed: logic": [0] * len(STAGES)}
    for name, master in synthesized.items():
        if name in finished:
            continue
        last = STAGES[0]
        for stage in STAGES:
            if name in stages[stage]:
                last = stage
        if name not in stages[STAGES[0]]:
            raise CensusError(f"synthesized {name} is missing from the floorplan")
        label = "removed: buffers and inverters" if BUFFER.match(master) else "removed: logic"
        removed[label][STAGES.index(last) + 1] += 1

    resized = {}
    for name, master in synthesized.items():
        if name in finished and finished[name] != master:
            label = resize_kind(master, finished[name])
            stage = next(stage for stage in STAGES if stages[stage].get(name, master) != master)
            resized.setdefault(label, [0] * len(STAGES))[STAGES.index(stage)] += 1

    added = sum(sum(counts) for counts in rows.values())
    dropped = sum(sum(counts) for counts in removed.values())
    if len(synthesized) - dropped + added != len(finished):
        raise CensusError(f"{len(synthesized)} - {dropped} + {added} is not the final {len(finished)}")

    shown = [index for index, stage in enumerate(STAGES)
             if any(counts[index] for group in (rows, removed, resized) for counts in group.values())]
    header = ["kind"] + [STAGES[index] for index in shown] + ["total"]

    def line(label, counts, sign=""):
        return [label] + [number(counts[index]) if counts[index] else "." for index in shown] + \
               [sign + number(sum(counts))]

    body = [["synthesized cells and macros"] + [""] * len(shown) + [number(len(synthesized))]]
    body += [line(label, counts, "+") for label, counts in rows.items()]
    body += [line(label, counts, "-") for label, counts in removed.items()]
    body += [["final cells without fillers and taps"] + [""] * len(shown) + [number(len(finished))]]
    body += [line(label, counts) for label, counts in sorted(resized.items())]
    table("Cells added over synthesis by kind, by the DEF in which each first appears "
          "(resized: same name, other master)", header, body)
    return kinds


def census_delays(graph, stages, sources, depth, limit):
    masters = graph.netlist.masters
    classifier = DelayClassifier(graph, sources, depth, limit)
    delays = sorted(name for name, master in masters.items() if is_delay(name, master))
    classes = {name: classifier.classify(name) for name in delays}

    counts = {label: {} for label in CLASSES}
    for name, label in classes.items():
        family = size_and_vt(masters[name])[0]
        counts[label][family] = counts[label].get(family, 0) + 1
    families = sorted({family for values in counts.values() for family in values})
    total = sum(sum(values.values()) for values in counts.values())
    if total != len(delays):
        raise CensusError(f"classes hold {total} delay cells of {len(delays)}")
    rows = [[label] + [number(counts[label].get(family, 0)) for family in families]
            + [number(sum(counts[label].values())), f"{100 * sum(counts[label].values()) / total:.1f}%"]
            for label in CLASSES]
    rows.append(["total"] + [number(sum(counts[label].get(family, 0) for label in CLASSES))
                             for family in families] + [number(total), "100.0%"])
    table(f"Delay cells (every hold* instance and every HB cell) by the class of the endpoint "
          f"they pad, by master ({depth} logic cells at most each way)",
          ["class"] + families + ["cells", "share"], rows)

    if classifier.mixed:
        table("Delay cells that reach endpoints of more than one class (the first class listed is kept)",
              ["classes reached", "cells"],
              [[key, number(value)] for key, value in sorted(classifier.mixed.items(), key=lambda item: -item[1])])
    if classifier.ring:
        table("Ring class by the clocks of its launching and capturing registers",
              ["launch to capture", "cells"],
              [[key, number(value)] for key, value in sorted(classifier.ring.items(), key=lambda item: -item[1])])

    by_stage = {}
    for name, label in classes.items():
        stage = first_stage(name, stages)
        by_stage.setdefault(stage, {}).setdefault(label, 0)
        by_stage[stage][label] += 1
    rows = [[stage] + [number(by_stage[stage].get(label, 0)) for label in CLASSES]
            + [number(sum(by_stage[stage].values()))] for stage in STAGES if stage in by_stage]
    rows.append(["total"] + [number(sum(counts[label].values())) for label in CLASSES] + [number(total)])
    if sum(sum(values.values()) for values in by_stage.values()) != total:
        raise CensusError("stage rows do not add up to the delay cells")
    table("Delay cells by the DEF in which the name first appears, by class",
          ["stage"] + CLASSES + ["total"], rows)

    renamed = {}
    for name in delays:
        if name.startswith("hold"):
            continue
        named = first_stage(name, stages)
        made = next(stage for stage in STAGES if stages[stage].get(name, "").startswith("HB"))
        key = (re.sub(r"\d+$", "<N>", name), named, made)
        renamed[key] = renamed.get(key, 0) + 1
    if renamed:
        table("Delay cells under other names: port and scan buffers that hold repair turned into HB cells",
              ["name", "named in", "HB from", "cells"],
              [[key[0], key[1], key[2], number(value)] for key, value in sorted(renamed.items())])
    return classifier.unresolved


def census_clock(graph, stages, kinds):
    masters = graph.netlist.masters
    clock = {name: kind for name, kind in kinds.items() if kind in (BUILDER, PROJECT)}
    columns = []
    for stage in STAGES:
        for kind in (BUILDER, PROJECT):
            if any(first_stage(name, stages) == stage and clock[name] == kind for name in clock):
                columns.append((stage, kind))
    sizes = {}
    for name, kind in clock.items():
        column = columns.index((first_stage(name, stages), kind))
        sizes.setdefault(size_and_vt(masters[name])[0], [0] * len(columns))[column] += 1
    header = ["master"] + [f"{stage} {'builder' if kind == BUILDER else 'project'}" for stage, kind in columns] \
        + ["total"]
    rows = [[size] + [number(value) for value in counts] + [number(sum(counts))]
            for size, counts in sorted(sizes.items(), key=lambda item: (clock_size(item[0]), item[0]))]
    totals = [sum(counts[index] for counts in sizes.values()) for index in range(len(columns))]
    rows.append(["total"] + [number(value) for value in totals] + [number(sum(totals))])
    table("Clock buffers by the DEF in which each first appears and by master", header, rows)

    groups = {}
    for name in clock:
        out = list(graph.outputs[name].values())
        registers = sum(1 for cell, pin in graph.loads.get(out[0], [])
                        if cell != "port" and graph.kind(cell) in ("flop", "latch") and pin in graph.clock_pins(cell))
        port, gated = clock_root(graph, name)
        if name.startswith("clkbuf_leaf_"):
            group = "gated" if gated else "ungated"
        elif registers:
            group = "other buffers"
        else:
            continue
        groups.setdefault(f"{group}, {port}", []).append(registers)
    rows = []
    for group in sorted(groups, key=lambda key: (("ungated", "gated", "other").index(key.split()[0].strip(",")), key)):
        loads = groups[group]
        driving = [value for value in loads if value]
        if not loads:
            continue
        rows.append([group, number(len(loads)), number(len(loads) - len(driving)), number(sum(loads)),
                     min(driving) if driving else "-",
                     f"{sum(driving) / len(driving):.1f}" if driving else "-",
                     max(driving) if driving else "-"])
    all_pins = sum(1 for name in masters if graph.kind(name) in ("flop", "latch"))
    table(f"Register clock pins per leaf buffer of the builder's trees, below a tap or ring_clk or a clock gate "
          f"(min, mean and max over the buffers with a register load; {number(all_pins)} register clock pins in all)",
          ["leaf buffers", "count", "no register", "register pins", "min", "mean", "max"], rows)
    counted = sum(sum(loads) for loads in groups.values())
    changed = sum(1 for name in clock if stages[first_stage(name, stages)][name] != masters[name])
    return all_pins - counted, changed


def clock_root(graph, name):
    """Clock port above a clock buffer, and whether a clock gate lies between."""
    net = next(iter(graph.inputs[name].values()))
    passed = set()
    gated = False
    while True:
        cell, pin = graph.driver[net]
        if cell == "port":
            return pin, gated
        if cell in passed:
            raise CensusError(f"clock loop through {cell}")
        passed.add(cell)
        if graph.kind(cell) == "gate":
            gated = True
            net = graph.inputs[cell]["CLK"]
        else:
            net = next(iter(graph.inputs[cell].values()))


def clock_size(family):
    match = re.search(r"x(\d+)", family)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Census of the cells that the layout flow adds over synthesis")
    parser.add_argument("--build", default="/var/cache/rpe-rel12-build", help="run folder with synth/ and pnr/")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--depth", type=int, default=12, help="logic cells followed each way from a delay cell")
    parser.add_argument("--limit", type=int, default=20000, help="cells visited per cone at most")
    args = parser.parse_args()

    start = time.time()
    try:
        library, stages, synthesis, final = read_inputs(args.build, args.platform)
        print(f"run {args.build}: {number(len(synthesis.masters))} synthesized cells, "
              f"{number(len(final.masters))} final cells without fillers and taps")
        kinds = census_added(synthesis, stages, final)

        graph = Graph(final, library)
        sources = clock_sources(graph)
        unresolved = census_delays(graph, stages, sources, args.depth, args.limit)
        elsewhere, changed = census_clock(graph, stages, kinds)
    except (CensusError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    print()
    if unresolved:
        reasons = {}
        for _, reason in unresolved:
            reasons[reason] = reasons.get(reason, 0) + 1
        print("unresolved delay cells: " + ", ".join(f"{value} {key}" for key, value in sorted(reasons.items())))
    else:
        print("unresolved delay cells: none")
    print(f"register clock pins not on a leaf or other clock buffer: {elsewhere}")
    print(f"clock buffers with another master than in the DEF that added them: {changed}")
    print(f"census took {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
