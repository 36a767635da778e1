#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sources.py: IR-drop feed points at the assumed M8 crossings
# ----------------------------------------------------------------------------

"""Write the [power] sources of the sign-off configuration from a DEF.

The tile's M8 straps are assumed every 40 um per net, VDD at y = 20 + 40k um
and VSS at y = 40k um. Each crossing with one of the block's M7 straps of the
same net is a feed point.

  ir_sources.py DEF OUTPUT.toml
"""

import re
import sys

PITCH = 40.0
FIRST = {"VDD": 20.0, "VSS": 0.0}


def m7_straps(text, net):
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("no SPECIALNETS section in the DEF")
    block = re.search(r"^\s*- %s .*?(?=^\s*- |\Z)" % net, special.group(0), re.S | re.M)
    if not block:
        sys.exit(f"no special net {net} in the DEF")
    straps = []
    pattern = r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, block.group(0)):
        if x1 != x2:
            continue
        straps.append((int(x1), int(y1), int(y2)))
    if not straps:
        sys.exit(f"no vertical M7 strap on {net}")
    return straps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("no UNITS line in the DEF")
    units = int(units.group(1))
    lines = [
        "# ----------------------------------------------------------------------------",
        "# rpe.sources.toml: IR-drop feed points, made by scripts/ir_sources.py",
        "# ----------------------------------------------------------------------------",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        for x, y1, y2 in sorted(m7_straps(text, net)):
            y = FIRST[net]
            while y * units <= y2:
                if y * units >= y1:
                    points.append(f'["M7", {x / units:.3f}, {y:.1f}]')
                y += PITCH
        if not points:
            sys.exit(f"no feed point on {net}")
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
        print(f"{net}: {len(points)} feed points")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
