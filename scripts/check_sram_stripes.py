#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sram_stripes.py: routed M4 clear of the SRAM supply stripes
# ----------------------------------------------------------------------------

# The router keeps the LEF's 24 nm spacing to wide metal, not the deck's
# 40 nm M4 end spacing, so nothing in the flow holds the design's wires to
# the SRAMs' M4 stripes but this check. Every M4 wire, via enclosure and
# patch of the routed DEF must keep 40 nm horizontally from every M4 supply
# stripe of every SRAM.

import argparse
import re
import sys
from collections import defaultdict

SPACING_UM = 0.040
LAYER = "M4"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Returns the wire width and via shapes of the layer, and the macros'
    sizes and supply rectangles on it, in um."""
    width = None
    vias = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        match = re.search(r"^LAYER\s+" + LAYER + r"\s*$(.*?)^END\s+" + LAYER, text, re.M | re.S)
        if match:
            found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(1), re.M)
            if found:
                width = float(found.group(1))
        for via in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
            rects = []
            current = None
            for line in via.group(2).splitlines():
                layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if layer:
                    current = layer.group(1)
                rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                if rect and current == LAYER:
                    rects.append(tuple(float(value) for value in rect.groups()))
            vias[via.group(1)] = rects
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = macro.group(2)
            if not re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            stripes = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                current = None
                for line in pin.group(2).splitlines():
                    layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if layer:
                        current = layer.group(1)
                    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                    if rect and current == LAYER:
                        stripes.append(tuple(float(value) for value in rect.groups()))
            macros[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), stripes)
    if width is None:
        raise CheckError(f"no width of {LAYER} in the LEFs")
    return width, vias, macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_def(path, macros):
    """Returns the DEF units, the SRAM placements and every M4 shape of the
    regular nets, in DEF units."""
    units = None
    def_vias = {}
    placements = []
    shapes = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
            if re.match(r"^(VIAS|COMPONENTS|NETS)\s+\d+", text):
                section = text.split()[0]
                continue
            if text in ("END VIAS", "END COMPONENTS", "END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = body.split()[1]
                def_vias[name] = [tuple(int(value) for value in match.groups())
                                  for match in re.finditer(
                                      r"RECT\s+" + LAYER + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      body)]
                if "VIARULE" in body and LAYER in body.split("+ LAYERS")[-1].split("+")[0].split():
                    raise CheckError(f"via {name} is a via rule on {LAYER}, which is not read")
            elif section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
                if found and found.group(2) in macros:
                    placements.append((found.group(1), found.group(2), int(found.group(3)),
                                       int(found.group(4)), found.group(5)))
            else:
                shapes.extend(net_shapes(body))
    if units is None:
        raise CheckError(f"{path}: no UNITS")
    return units, placements, shapes, def_vias


def net_shapes(body):
    """Routing statements of one net as (kind, layer, points, tail)."""
    result = []
    for part in re.split(r"\+\s+ROUTED|\bNEW\b|\+\s+FIXED|\+\s+COVER", body)[1:]:
        part = part.strip()
        result.append((part.split()[0], part))
    return result


KEYWORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "USE", "SIGNAL", ";"}


def m4_rects(shapes, width_units, lef_vias, def_vias, units):
    """Expands wires, vias and patches on the layer to rectangles. A via
    that neither LEF nor DEF defines stops the check."""
    half = width_units // 2
    rects = []
    for layer, part in shapes:
        points = []
        last = None
        for match in POINT.finditer(part):
            x, y, ext = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            extension = half if ext is None else int(ext)
            points.append((x, y, extension))
            last = (x, y)
        if not points:
            raise CheckError(f"unparsed routing: {part[:80]}")
        tail = part[POINT.search(part).start():]
        tail = re.sub(r"RECT\s+\([^)]*\)", " ", tail)
        after = [word for word in re.sub(POINT, " ", tail).split()
                 if re.match(r"^[A-Za-z]\w*$", word) and word not in KEYWORDS]
        if layer == LAYER:
            if len(points) == 2:
                (x1, y1, e1), (x2, y2, e2) = points
                if y1 == y2:
                    left, right = sorted([(x1, e1), (x2, e2)])
                    rects.append((left[0] - left[1], y1 - half, right[0] + right[1], y1 + half))
                else:
                    low, high = sorted([(y1, e1), (y2, e2)])
                    rects.append((x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            patch = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
            if patch:
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
                rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
        for word in after:
            x, y, _ = points[-1]
            if word in def_vias:
                for vx1, vy1, vx2, vy2 in def_vias[word]:
                    rects.append((x + vx1, y + vy1, x + vx2, y + vy2))
            elif word in lef_vias:
                for vx1, vy1, vx2, vy2 in lef_vias[word]:
                    rects.append((x + round(vx1 * units), y + round(vy1 * units),
                                  x + round(vx2 * units), y + round(vy2 * units)))
            else:
                raise CheckError(f"unknown via or keyword {word}: {part[:80]}")
    return rects


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Routed M4 against the SRAM supply stripes")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and macro LEFs")
    args = parser.parse_args()

    try:
        width, vias, macros = read_lefs(args.lef)
        if not macros:
            raise CheckError("no block macro in the LEFs")
        units, placements, shapes, def_vias = read_def(args.def_file, macros)
        if not placements:
            raise CheckError("no SRAM placed in the DEF")
        rects = m4_rects(shapes, round(width * units), vias, def_vias, units)
    except (OSError, CheckError, AttributeError, ValueError) as error:
        print(f"FAIL check could not run: {error}")
        return 1

    spacing = round(SPACING_UM * units)
    band = 1000
    by_band = defaultdict(list)
    for rect in rects:
        for index in range(rect[1] // band, rect[3] // band + 1):
            by_band[index].append(rect)

    stripes = 0
    faults = []
    for name, master, x, y, orient in placements:
        (macro_width, _), supply = macros[master]
        if orient not in ("N", "FN"):
            print(f"FAIL {name}: orientation {orient} is not handled")
            return 1
        for sx1, sy1, sx2, sy2 in supply:
            if orient == "FN":
                sx1, sx2 = macro_width - sx2, macro_width - sx1
            stripe = (x + round(sx1 * units), y + round(sy1 * units),
                      x + round(sx2 * units), y + round(sy2 * units))
            stripes += 1
            seen = set()
            for index in range(stripe[1] // band, stripe[3] // band + 1):
                for rect in by_band[index]:
                    if rect in seen or rect[3] <= stripe[1] or rect[1] >= stripe[3]:
                        continue
                    seen.add(rect)
                    gap = max(stripe[0] - rect[2], rect[0] - stripe[2])
                    if gap < spacing:
                        faults.append((name, rect, stripe, gap))

    print(f"{len(placements)} SRAMs, {stripes} M4 supply stripes, {len(rects)} M4 shapes of the design")
    for name, rect, stripe, gap in faults[:20]:
        print(f"FAIL {name}: M4 shape {rect} is {gap / units:.3f} um from stripe {stripe}")
    if len(faults) > 20:
        print(f"... {len(faults) - 20} more")
    print(f"{len(faults)} M4 shapes of the design within {SPACING_UM:.3f} um of an SRAM supply stripe")
    print("PASS" if not faults else "FAIL")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
