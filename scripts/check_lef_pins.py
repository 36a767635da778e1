#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef_pins.py: south pin order of the LEF against the DEF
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
    """Design name, die box and pin shapes in microns, from the header and
    the PINS section only."""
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
            elif keyword in ("NET", "DIRECTION", "USE"):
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
    return design, die, pins


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef_pins(path, macro_name):
    """Size and pin shapes of one macro, in microns from its origin."""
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
    return size, pins


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def south_order(pins, edge_y, tolerance):
    """Names of the pins with a shape on the south edge, west to east."""
    found = []
    for name, shapes in pins.items():
        on_edge = [shape for shape in shapes if abs(shape[1] - edge_y) <= tolerance]
        if on_edge:
            found.append((min((shape[0] + shape[2]) / 2 for shape in on_edge), name))
    found.sort()
    return [name for _, name in found]


def main():
    parser = argparse.ArgumentParser(description="South pin order of a LEF abstract against its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        design, die, def_pins = read_def_pins(args.def_file)
        size, lef_pins = read_lef_pins(args.lef, design)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"check_lef_pins: FAIL, not read: {error}")
        return 1

    die_size = (die[2] - die[0], die[3] - die[1])
    lines.append(f"design            {design}")
    lines.append(f"DEF die           {die_size[0]:.3f} x {die_size[1]:.3f} um")
    lines.append(f"LEF size          {size[0]:.3f} x {size[1]:.3f} um")
    lines.append(f"DEF pins          {len(def_pins)}")
    lines.append(f"LEF pins          {len(lef_pins)}")
    if any(abs(a - b) > args.tolerance for a, b in zip(size, die_size)):
        failures.append("LEF size differs from the DEF die")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append(f"{len(missing)} DEF pins missing from the LEF, first {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} LEF pins not in the DEF, first {extra[0]}")

    def_south = south_order(def_pins, die[1], args.tolerance)
    lef_south = south_order(lef_pins, 0.0, args.tolerance)
    lines.append(f"DEF south pins    {len(def_south)}")
    lines.append(f"LEF south pins    {len(lef_south)}")
    if not def_south:
        failures.append("no pin on the south edge of the DEF")
    if def_south:
        lines.append(f"west end          {def_south[0]}")
        lines.append(f"east end          {def_south[-1]}")
    if def_south != lef_south:
        for index, (expected, found) in enumerate(zip(def_south, lef_south)):
            if expected != found:
                failures.append(f"south pin {index} is {found} in the LEF and {expected} in the DEF")
                break
        else:
            failures.append("the LEF and DEF have different numbers of south pins")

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
