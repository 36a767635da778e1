#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py: routed cells, delay cells and clock insertion
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DELAY    = re.compile(r"^HB\d+xp67_ASAP7_75t_")


def components(path):
    cells = {}
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1]] = fields[2]
    if declared is None:
        sys.exit(f"FAIL {path}: no COMPONENTS section")
    if declared != len(cells):
        sys.exit(f"FAIL {path}: {len(cells)} components read, {declared} declared")
    return cells


# Mean clk arrival at the registers in func at the slow corner, as the
# clock check writes it
def mean_insertion(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["func", "clk", "slow"]:
                try:
                    return float(fields[5])
                except (IndexError, ValueError):
                    sys.exit(f"FAIL {path}: unreadable line: {line.strip()}")
    sys.exit(f"FAIL {path}: no func clk slow line")


def main():
    parser = argparse.ArgumentParser(description="Routed cells, delay cells and clock insertion")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--clock-report", required=True, help="clock check report of the routed stage")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--max-delay-cells", type=int, required=True)
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    args = parser.parse_args()

    cells = {name: master for name, master in components(args.def_file).items()
             if not PHYSICAL.match(master)}
    if not cells:
        sys.exit(f"FAIL {args.def_file}: no logic cells")

    # Hold repair names its cells hold<N>; it also turns port and scan
    # buffers into delay cells without renaming them.
    delay = [name for name, master in cells.items()
             if DELAY.match(master) or re.match(r"^hold\d+$", name)]

    figures = (("routed cells", len(cells), args.max_cells, "{:.0f}"),
               ("hold delay cells", len(delay), args.max_delay_cells, "{:.0f}"),
               ("mean clk insertion, SS (ps)", mean_insertion(args.clock_report),
                args.max_insertion_ps, "{:.1f}"))
    failed = False
    print(f"{'figure':<30} {'value':>9} {'target':>9}")
    for figure, value, limit, form in figures:
        over = value > limit
        failed |= over
        print(f"{figure:<30} {form.format(value):>9} {form.format(limit):>9}"
              + ("  over the target" if over else ""))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
