#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_cut.py: the shift run must report the cut chain
# ----------------------------------------------------------------------------
"""Judge the shift run of a netlist with one chain cut.

The check passes only when the run ended by its own failure line, printed
the line of every chain, and reported the cut chain as broken (wrong bits,
a length unlike the flow's report, or an error that names it), while every
other chain shifted as the flow built it. A time-out, a crash or a run
that stopped early leaves lines out and fails.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^scan check: (\d+) chains")
CHAIN = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+bits\s+(\d+)\s+wrong\s+(\d+)\s*$")
CHAIN_ERROR = re.compile(r"^ERROR: .*: chain (\d+): ")
FAIL_LINE = re.compile(r"^FATAL: .*SCAN CHECK FAIL: (\d+) failures")
REPORT_ROW = re.compile(r"^(\d+)\s+(\d+)\s+\d+\s+\d+\s+\S+\s*$")


def fail(message):
    print(f"scan cut check FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the shift run on the cut netlist")
    parser.add_argument("--chain-file", required=True, help="number of the cut chain")
    parser.add_argument("--lengths", required=True, help="the flow's chain report")
    args = parser.parse_args()

    try:
        cut = int(open(args.chain_file).read().strip())
        log_lines = open(args.log, errors="replace").read().splitlines()
        report_lines = open(args.lengths).read().splitlines()
    except (OSError, ValueError) as error:
        fail(str(error))

    built = {}
    for line in report_lines[1:]:
        row = REPORT_ROW.match(line)
        if not row:
            fail(f"unread line in {args.lengths}: {line!r}")
        built[int(row.group(1))] = int(row.group(2))
    if cut not in built:
        fail(f"chain {cut} is not in {args.lengths}")

    count = None
    chains = {}
    named = set()
    ended = False
    for line in log_lines:
        if HEADER.match(line):
            count = int(HEADER.match(line).group(1))
        elif CHAIN.match(line):
            fields = [int(value) for value in CHAIN.match(line).groups()]
            chains[fields[0]] = fields[1:]
        elif CHAIN_ERROR.match(line):
            named.add(int(CHAIN_ERROR.match(line).group(1)))
        elif FAIL_LINE.match(line):
            ended = True

    if count is None:
        fail("no header line, so the run never started its check")
    if count != len(built):
        fail(f"the run has {count} chains and the flow's report {len(built)}")
    missing = sorted(set(built) - set(chains))
    if missing:
        fail(f"no line for chains {missing}, so the run stopped early")
    if not ended:
        fail("no SCAN CHECK FAIL line, so the run did not end by its own check")

    length, _, wrong = chains[cut]
    if wrong == 0 and length == built[cut] and cut not in named:
        fail(f"chain {cut} was cut and shifted as built ({length} flip-flops, no wrong bit)")

    for chain, (length, _, wrong) in sorted(chains.items()):
        if chain != cut and (wrong > 0 or length != built[chain] or chain in named):
            fail(f"chain {chain} was not cut but reads {length} flip-flops with {wrong} wrong bits")

    length, bits, wrong = chains[cut]
    print(f"scan cut check PASS: chain {cut} reads {length} of {built[cut]} flip-flops "
          f"and {wrong} of {bits} bits wrong, every other chain as built")


if __name__ == "__main__":
    main()
