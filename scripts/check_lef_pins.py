#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef_pins.py: LEF pins against the interface and the DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class ParseError(Exception):
    pass


# DEF orientations as maps of a point about the pin origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, origin, orient):
    if orient not in ORIENTATIONS:
        raise ParseError(f"unknown orientation {orient}")
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def_pins(path):
    """Design name, die box, pin shapes in microns and supply pin names, from
    the header and the PINS section only."""
    design = None
    units = None
    die = None
    in_pins = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(numbers) != 4:
                        raise ParseError(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise ParseError("no complete PINS section")
    if design is None or units is None or die is None:
        raise ParseError("DESIGN, UNITS or DIEAREA missing before PINS")

    die = tuple(value / units for value in die)
    pins = {}
    supplies = set()
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ParseError(f"pin statement without a name: {statement.strip()[:80]}")
        name = tokens[1]
        ports = [[[], None, None]]
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token != "+":
                raise ParseError(f"{name}: unexpected '{token}'")
            keyword = tokens[position + 1]
            if keyword == "PORT":
                if ports[-1][0]:
                    ports.append([[], None, None])
                position += 2
            elif keyword == "USE":
                if tokens[position + 2] in ("POWER", "GROUND"):
                    supplies.add(name)
                position += 3
            elif keyword in ("NET", "DIRECTION"):
                position += 3
            elif keyword == "SPECIAL":
                position += 2
            elif keyword == "LAYER":
                if tokens[position + 3] != "(" or tokens[position + 7] != "(":
                    raise ParseError(f"{name}: layer shape not read")
                corners = [tokens[position + 4], tokens[position + 5],
                           tokens[position + 8], tokens[position + 9]]
                ports[-1][0].append(tuple(float(value) / units for value in corners))
                position += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = (float(tokens[position + 3]) / units, float(tokens[position + 4]) / units)
                ports[-1][1] = origin
                ports[-1][2] = tokens[position + 6]
                position += 7
            else:
                raise ParseError(f"{name}: keyword '{keyword}' not read")
        shapes = []
        for rects, origin, orient in ports:
            if origin is None:
                raise ParseError(f"{name}: pin is not placed")
            shapes.extend(place_rect(rect, origin, orient) for rect in rects)
        pins[name] = shapes
    return design, die, pins, supplies


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef_pins(path, macro_name):
    """Size, pin shapes in microns from the origin and supply pin names of
    one macro."""
    with open(path) as handle:
        text = "".join(line.split("#")[0] + "\n" for line in handle)
    tokens = re.findall(r";|[^\s;]+", text)

    def statement(position):
        if ";" not in tokens[position:position + 64]:
            raise ParseError(f"statement without ';' at '{' '.join(tokens[position:position + 4])}'")
        end = tokens.index(";", position)
        return tokens[position:end], end + 1

    for position, token in enumerate(tokens):
        if token == "MACRO" and tokens[position + 1] == macro_name:
            break
    else:
        raise ParseError(f"macro {macro_name} not found")
    position += 2

    size = None
    pins = {}
    supplies = set()
    while position < len(tokens):
        head = tokens[position]
        if head == "END" and tokens[position + 1] == macro_name:
            break
        if head == "OBS":
            position = tokens.index("END", position) + 1
        elif head == "PIN":
            name = tokens[position + 1]
            shapes = pins.setdefault(name, [])
            position += 2
            while tokens[position:position + 2] != ["END", name]:
                if tokens[position] in ("PORT", "END"):
                    position += 1
                    continue
                words, position = statement(position)
                if words[0] == "RECT":
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if len(values) != 4:
                        raise ParseError(f"{name}: RECT not read: {' '.join(words)}")
                    shapes.append(tuple(float(value) for value in values))
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supplies.add(name)
                elif words[0] in ("POLYGON", "VIA"):
                    raise ParseError(f"{name}: {words[0]} shapes are not read")
            position += 2
        else:
            words, position = statement(position)
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
    else:
        raise ParseError(f"macro {macro_name} has no END")
    if size is None:
        raise ParseError(f"macro {macro_name} has no SIZE")
    return size, pins, supplies


# ----------------------------------------------------------------------------
# Interface
# ----------------------------------------------------------------------------

# South edge, west to east. Each entry is a port or a pair of ports whose
# bits alternate. Every other port of the interface is on the west edge,
# south to north, in the order of the port table.
SOUTH_GROUPS = [
    "m_tdata", "m_tkeep", "m_tdest", "m_tlast",
    ("s0_tdata", "s1_tdata"), ("s0_tdest", "s1_tdest"), ("s0_tlast", "s1_tlast"),
    "m_tvalid", "m_tready", "s0_tvalid", "s0_tready", "s1_tvalid", "s1_tready",
]


def read_interface_ports(path):
    """Port names and widths of the port table, in the table's order."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.split()[:3] == ["Port", "Dir", "Width"]:
            break
    else:
        raise ParseError(f"{path}: no port table")
    if not lines[index + 1].startswith("="):
        raise ParseError(f"{path}: port table header not closed")
    ports = []
    for line in lines[index + 2:]:
        if line.startswith("="):
            break
        words = line.split()
        if len(words) < 3 or words[1] not in ("in", "out") or not words[2].isdigit():
            raise ParseError(f"{path}: port row not read: {line.strip()}")
        ports.append((words[0], int(words[2])))
    else:
        raise ParseError(f"{path}: port table not closed")
    return ports


def port_bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def expected_edges(ports):
    widths = dict(ports)
    named = set()
    south = []
    for group in SOUTH_GROUPS:
        names = group if isinstance(group, tuple) else (group,)
        for name in names:
            if name not in widths:
                raise ParseError(f"south edge port {name} is not in the interface")
            named.add(name)
        bits = [port_bits(name, widths[name]) for name in names]
        if len({len(column) for column in bits}) != 1:
            raise ParseError(f"ports {' '.join(names)} differ in width")
        south.extend(bit for row in zip(*bits) for bit in row)
    west = [bit for name, width in ports if name not in named for bit in port_bits(name, width)]
    return south, west


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def edge_orders(pins, box, tolerance):
    """Pins of the south and west edges in order, and pins lying elsewhere."""
    llx, lly, urx, ury = box
    south = []
    west = []
    elsewhere = []
    for name, shapes in pins.items():
        if not shapes:
            elsewhere.append(name)
        elif all(abs(shape[1] - lly) <= tolerance for shape in shapes):
            south.append((min((shape[0] + shape[2]) / 2 for shape in shapes), name))
        elif all(abs(shape[0] - llx) <= tolerance for shape in shapes):
            west.append((min((shape[1] + shape[3]) / 2 for shape in shapes), name))
        else:
            elsewhere.append(name)
    return [name for _, name in sorted(south)], [name for _, name in sorted(west)], sorted(elsewhere)


def compare_order(label, expected, found):
    if expected == found:
        return None
    for index, (want, have) in enumerate(zip(expected, found)):
        if want != have:
            return f"{label} pin {index} is {have}, the interface has {want}"
    return f"{label} has {len(found)} pins, the interface {len(expected)}"


def main():
    parser = argparse.ArgumentParser(description="LEF pins against the interface and the DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--report")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        expected_south, expected_west = expected_edges(read_interface_ports(args.interface))
        design, die, def_pins, def_supplies = read_def_pins(args.def_file)
        size, lef_pins, lef_supplies = read_lef_pins(args.lef, design)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"check_lef_pins: FAIL, not read: {error}")
        return 1

    # Size and pin set
    die_size = (die[2] - die[0], die[3] - die[1])
    lines.append(f"design            {design}")
    lines.append(f"DEF die           {die_size[0]:.3f} x {die_size[1]:.3f} um")
    lines.append(f"LEF size          {size[0]:.3f} x {size[1]:.3f} um")
    if any(abs(a - b) > args.tolerance for a, b in zip(size, die_size)):
        failures.append("LEF size differs from the DEF die")

    # The supply pins are straps over the whole block and are left out.
    def_pins = {name: shapes for name, shapes in def_pins.items() if name not in def_supplies}
    lef_pins = {name: shapes for name, shapes in lef_pins.items() if name not in lef_supplies}
    if def_supplies != lef_supplies:
        failures.append(f"supply pins differ, DEF {' '.join(sorted(def_supplies))}, "
                        f"LEF {' '.join(sorted(lef_supplies))}")
    lines.append(f"supply pins       {' '.join(sorted(lef_supplies))}")

    interface_pins = set(expected_south) | set(expected_west)
    lines.append(f"interface pins    {len(interface_pins)}")
    for label, pins in (("DEF", def_pins), ("LEF", lef_pins)):
        lines.append(f"{label} pins          {len(pins)}")
        missing = sorted(interface_pins - set(pins))
        extra = sorted(set(pins) - interface_pins)
        if missing:
            failures.append(f"{len(missing)} interface pins missing from the {label}, first {missing[0]}")
        if extra:
            failures.append(f"{len(extra)} {label} pins not in the interface, first {extra[0]}")

    # Edges and order, the LEF against the DEF first
    lef_box = (0.0, 0.0, size[0], size[1])
    orders = {}
    for label, pins, box in (("DEF", def_pins, die), ("LEF", lef_pins, lef_box)):
        orders[label] = edge_orders(pins, box, args.tolerance)
    for edge, column in (("south", 0), ("west", 1)):
        def_order = orders["DEF"][column]
        lef_order = orders["LEF"][column]
        for index, (expected, found) in enumerate(zip(def_order, lef_order)):
            if expected != found:
                failures.append(f"{edge} pin {index} is {found} in the LEF and {expected} in the DEF")
                break
        else:
            if len(def_order) != len(lef_order):
                failures.append(f"the LEF and DEF have different numbers of {edge} pins")

    for label in ("DEF", "LEF"):
        south, west, elsewhere = orders[label]
        lines.append(f"{label} south pins    {len(south)}")
        lines.append(f"{label} west pins     {len(west)}")
        if elsewhere:
            failures.append(f"{len(elsewhere)} {label} pins off the south and west edges, first {elsewhere[0]}")
        for edge, expected, found in (("south", expected_south, south), ("west", expected_west, west)):
            failure = compare_order(f"{label} {edge}", expected, found)
            if failure:
                failures.append(failure)
    lines.append(f"south, west end   {expected_south[0]}")
    lines.append(f"south, east end   {expected_south[-1]}")
    lines.append(f"west, south end   {expected_west[0]}")
    lines.append(f"west, north end   {expected_west[-1]}")

    lines.extend(f"error             {failure}" for failure in failures)
    lines.append(f"check_lef_pins: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
