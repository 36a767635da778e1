#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py: routed cells, delay cells and clock insertion
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DELAY    = re.compile(r"^HB\d+xp67_ASAP7_75t_")


def read_pending(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        keys[key] = reason.strip()
    return keys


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
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    cells = {name: master for name, master in components(args.def_file).items()
             if not PHYSICAL.match(master)}
    if not cells:
        sys.exit(f"FAIL {args.def_file}: no logic cells")

    # Hold repair names its cells hold<N>; it also turns port and scan
    # buffers into delay cells without renaming them.
    delay = [name for name, master in cells.items()
             if DELAY.match(master) or re.match(r"^hold\d+$", name)]

    figures = (("target_routed_cells", "routed cells", len(cells), args.max_cells, "{:.0f}"),
               ("target_delay_cells", "hold delay cells", len(delay), args.max_delay_cells, "{:.0f}"),
               ("target_insertion", "mean clk insertion, SS (ps)", mean_insertion(args.clock_report),
                args.max_insertion_ps, "{:.1f}"))
    unlisted = 0
    for key, figure, value, limit, form in figures:
        text = f"{figure} {form.format(value)} against {form.format(limit)}"
        if value <= limit:
            print(f"PASS {key}: {text}")
            if key in pending:
                print(f"note: {key} is listed but met in this run")
        elif key in pending:
            print(f"OPEN {key}: {text} (listed)")
        else:
            print(f"FAIL {key}: {text}, not in {args.pending}")
            unlisted += 1
    print("PASS" if unlisted == 0 else "FAIL")
    return 0 if unlisted == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
