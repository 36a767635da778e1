#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py: SLVT share of the standard cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

LIMIT = 0.28

# ASAP7 cell names end in the Vt: _L, _R, _SL or _SRAM
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def count(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, flags=re.M))
    vt = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    macros = 0
    physical = 0
    unknown = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell in modules:
            continue
        if PHYSICAL.match(cell):
            physical += 1
        elif MACRO.match(cell):
            macros += 1
        elif CELL.search(cell):
            vt[CELL.search(cell).group(1)] += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1
    return vt, macros, physical, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share that passes (0.28)")
    args = parser.parse_args()

    try:
        vt, macros, physical, unknown = count(args.netlist)
    except OSError as error:
        print(f"FAIL cannot read {args.netlist}: {error.strerror}")
        return 2
    if unknown:
        names = ", ".join(f"{name} ({number})" for name, number in sorted(unknown.items()))
        print(f"FAIL cells of no known library: {names}")
        return 2
    cells = sum(vt.values())
    if cells == 0:
        print(f"FAIL no standard cell found in {args.netlist}")
        return 2

    share = vt["SL"] / cells
    print(f"{'cells':<14} {cells:>8}")
    print(f"{'LVT':<14} {vt['L']:>8}")
    print(f"{'RVT':<14} {vt['R']:>8}")
    print(f"{'SLVT':<14} {vt['SL']:>8}")
    if vt["SRAM"]:
        print(f"{'SRAM Vt':<14} {vt['SRAM']:>8}")
    print(f"{'macros':<14} {macros:>8}")
    if physical:
        print(f"{'tap and fill':<14} {physical:>8}  (not counted)")
    print(f"{'SLVT share':<14} {100 * share:>7.1f}%  (limit {100 * args.limit:.0f}%)")
    if share > args.limit:
        print("FAIL SLVT share over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
