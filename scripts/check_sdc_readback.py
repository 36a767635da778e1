#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sdc_readback.py: read-back slack of the constraint views
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


class ParseError(Exception):
    pass


def read_flow(path):
    """Setup and hold WNS of the flow by mode and corner."""
    slack = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["mode", "scene"]:
            raise ParseError(f"{path}: no header")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 6 or not words[1].startswith(words[0] + "_"):
                raise ParseError(f"{path}: line not read: {line.strip()}")
            mode, scene = words[:2]
            slack[(mode, scene[len(mode) + 1:])] = (float(words[2]), float(words[4]))
    return slack


def read_readback(path):
    slack = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["mode", "corner"]:
            raise ParseError(f"{path}: no header")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise ParseError(f"{path}: line not read: {line.strip()}")
            slack[(words[0], words[1])] = (float(words[2]), float(words[3]))
    return slack


def read_gaps(path):
    """Warnings of check_setup with the objects that each lists."""
    gaps = set()
    heading = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            if line.startswith("Warning: "):
                words = re.sub(r"\d+", " ", line[9:].lower()).split()
                heading = " ".join(word.rstrip("s") for word in words if word not in ("there", "is", "are"))
                gaps.add((heading, ""))
            elif line.startswith(" ") and heading:
                gaps.add((heading, line.strip()))
            else:
                raise ParseError(f"{path}: line not read: {line.strip()}")
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Read-back slack of the constraint views.")
    parser.add_argument("--flow", required=True, help="slack report of the routed flow")
    parser.add_argument("--work", required=True, help="folder of the read-back reports")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--table")
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    try:
        flow = read_flow(args.flow)
        readback = {}
        for corner in corners:
            readback.update(read_readback(os.path.join(args.work, f"sdc_readback_{corner}.rpt")))
        written_gaps = {mode: read_gaps(os.path.join(args.work, f"sdc_{mode}_checks.rpt"))
                        for mode in modes}
        read_gaps_found = {(mode, corner): read_gaps(os.path.join(args.work, f"sdc_{mode}_{corner}_checks.rpt"))
                           for mode in modes for corner in corners}
    except (OSError, ParseError, ValueError) as error:
        print(f"check_sdc_readback: FAIL, not read: {error}")
        return 1

    # Comparison
    rows = []
    failures = []
    for mode in modes:
        for corner in corners:
            key = (mode, corner)
            if key not in flow or key not in readback:
                failures.append(f"{mode} at {corner}: no slack in the {'flow' if key not in flow else 'read-back'}")
                continue
            (flow_setup, flow_hold), (read_setup, read_hold) = flow[key], readback[key]
            differences = written_gaps[mode] ^ read_gaps_found[key]
            passed = (abs(read_setup - flow_setup) <= args.tolerance
                      and abs(read_hold - flow_hold) <= args.tolerance and not differences)
            if not passed:
                failures.append(f"{mode} at {corner} differs from the flow")
            for heading, item in sorted(differences)[:5]:
                side = "written" if (heading, item) in written_gaps[mode] else "read back"
                failures.append(f"{mode} at {corner}: only {side}: {heading} {item}".rstrip())
            rows.append([mode, corner, f"{flow_setup:.1f}", f"{read_setup:.3f}", f"{flow_hold:.1f}",
                         f"{read_hold:.3f}", "same" if not differences else f"{len(differences)} differ",
                         "pass" if passed else "FAIL"])

    # Table
    header = ["Mode", "Corner", "Setup flow", "Setup read", "Hold flow", "Hold read", "Gaps", "Result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        "Worst slack in ps of the routed flow and of the constraint views read back",
        "with the netlist and SPEF views. A difference over "
        f"{args.tolerance} ps, or a constraint gap",
        "(check_setup) that only one side has, fails.",
        "",
        rule,
        "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines += [""] + [f"error: {failure}" for failure in failures]
    lines.append(f"check_sdc_readback: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
