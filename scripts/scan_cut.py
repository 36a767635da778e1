#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cut.py: netlist copy with one scan chain cut
# ----------------------------------------------------------------------------
"""Copy a netlist and join the scan input of one scan flip-flop to the net
behind the next chain's scan input, which cuts the first one's chain there.

The copy serves only to see the scan shift check fail, and is never kept.
The chain that is cut is found in the original netlist by following the
scan path from the cut flip-flop to its scan output, and is written to
--chain-file for the check of the failing run.
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFHx1_ASAP7_75t_\w+\s+(\S+)\s*\(", re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

# Cells that pass the scan path on, with their input and output pins
PASS_CELLS = [
    (re.compile(r"^SDFH"), "SI", "QN"),
    (re.compile(r"^(BUF|HB|INV)"), "A", "Y"),
    (re.compile(r"^DLL"), "D", "Q"),
]


def scan_input(text, start):
    end = text.index(";", start)
    match = SCAN_INPUT.search(text, start, end)
    if not match:
        sys.exit(f"no SI connection after offset {start}")
    return match


def scan_sinks(text):
    """Nets that each net passes the scan path on to"""
    sinks = {}
    for match in INSTANCE.finditer(text):
        cell, pins = match.group(1), dict(PIN.findall(match.group(3)))
        for pattern, into, out in PASS_CELLS:
            if pattern.match(cell) and into in pins and out in pins:
                sinks.setdefault(pins[into], []).append(pins[out])
                break
    return sinks


def chain_of(sinks, start_net):
    """Scan output reached from a net along scan inputs, buffers and latches"""
    reached = set()
    seen = {start_net}
    queue = [start_net]
    while queue:
        net = queue.pop()
        port = SCAN_OUT.match(net)
        if port:
            reached.add(int(port.group(1)))
        for out in sinks.get(net, []):
            if out not in seen:
                seen.add(out)
                queue.append(out)
    if len(reached) != 1:
        sys.exit(f"the scan path from {start_net} reaches scan outputs {sorted(reached)}, not one")
    return reached.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--victim", type=int, default=1000, help="index of the scan flip-flop cut")
    parser.add_argument("--chains", type=int, default=16, help="scan chains of the design")
    parser.add_argument("--chain-file", help="where the number of the cut chain is written")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if args.victim >= len(flops):
        sys.exit(f"only {len(flops)} scan flip-flops in {args.netlist}")

    victim = flops[args.victim]
    old = scan_input(text, victim.end())
    output_pin = re.search(r"\.QN\(([^()]*)\)", text[victim.end():text.index(";", victim.end())])
    if not output_pin:
        sys.exit(f"no QN connection on {victim.group(1)}")
    sinks = scan_sinks(text)
    chain = chain_of(sinks, output_pin.group(1).strip())

    # The cut flip-flop takes the stream of the next chain right behind its
    # scan input buffer. A source deep in another chain, or in the cut
    # chain's own tail, would leave the cut chain unknown after the flush.
    source_chain = (chain + 1) % args.chains
    port = f"scan_in[{source_chain}]"
    if port not in sinks or len(sinks[port]) != 1:
        sys.exit(f"{port} does not drive one scan path")
    new_net = sinks[port][0]
    if chain_of(sinks, new_net) != source_chain:
        sys.exit(f"the net behind {port} does not reach scan_out[{source_chain}]")
    if old.group(1).strip() == new_net:
        sys.exit("both scan inputs are on one net already")

    with open(args.output, "w") as out:
        out.write(text[:old.start(1)] + new_net + text[old.end(1):])
    print(f"scan cut: SI of {victim.group(1)} moved from {old.group(1)} to {new_net} "
          f"behind {port}, chain {chain}")
    if args.chain_file:
        with open(args.chain_file, "w") as out:
            out.write(f"{chain}\n")


if __name__ == "__main__":
    main()
