#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cut.py: netlist copy with one scan chain cut
# ----------------------------------------------------------------------------
"""Copy a netlist and join the scan input of one scan flip-flop to the net
on the scan input of another, which cuts the first one's chain there.

The copy serves only to see the scan shift check fail, and is never kept.
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFHx1_ASAP7_75t_\w+\s+(\S+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def scan_input(text, start):
    end = text.index(";", start)
    match = SCAN_INPUT.search(text, start, end)
    if not match:
        sys.exit(f"no SI connection after offset {start}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--victim", type=int, default=1000, help="index of the scan flip-flop cut")
    parser.add_argument("--source", type=int, default=20000, help="index of the one whose SI net it takes")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if max(args.victim, args.source) >= len(flops):
        sys.exit(f"only {len(flops)} scan flip-flops in {args.netlist}")

    victim = flops[args.victim]
    source = flops[args.source]
    old = scan_input(text, victim.end())
    new = scan_input(text, source.end())
    if old.group(1) == new.group(1):
        sys.exit("both scan inputs are on one net already")

    with open(args.output, "w") as out:
        out.write(text[:old.start(1)] + new.group(1) + text[old.end(1):])
    print(f"scan cut: SI of {victim.group(1)} moved from {old.group(1)} to {new.group(1)}")


if __name__ == "__main__":
    main()
