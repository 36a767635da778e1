#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_timing.py: routed slack and router checks against signoff/pending
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_slack(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:2] == ["mode", "scene"]:
        raise ValueError(f"{path}: no slack table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line: {line}")
        mode, scene = fields[0], fields[1]
        setup_wns, _, hold_wns, _ = (float(value) for value in fields[2:])
        rows.append((mode, scene, setup_wns, hold_wns))
    if not rows:
        raise ValueError(f"{path}: no slack rows")
    return rows


def read_checks(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(router violations|antenna violations|wiring faults)\s+(\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        counts[match.group(1)] = int(match.group(2))
    for name in ("router violations", "antenna violations", "wiring faults"):
        if name not in counts:
            raise ValueError(f"{path}: missing '{name}'")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        rows = read_slack(args.slack)
        counts = read_checks(args.checks)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    misses = []
    for mode, scene, setup_wns, hold_wns in rows:
        if setup_wns < 0:
            misses.append((f"route_setup_{scene}", f"setup WNS {setup_wns:.1f} ps"))
        if hold_wns < 0:
            misses.append((f"route_hold_{scene}", f"hold WNS {hold_wns:.1f} ps"))
    if counts["router violations"]:
        misses.append(("route_drc", f"{counts['router violations']} router violations"))
    if counts["antenna violations"]:
        misses.append(("route_antenna", f"{counts['antenna violations']} antenna violations"))
    if counts["wiring faults"]:
        misses.append(("route_wiring", f"{counts['wiring faults']} wiring faults"))

    unlisted = 0
    for key, figure in misses:
        if key in pending:
            print(f"OPEN {key}: {figure} (listed)")
        else:
            print(f"FAIL {key}: {figure}, not in {args.pending}")
            unlisted += 1
    missed = {key for key, _ in misses}
    for key in pending:
        if key.startswith("route_") and key not in missed:
            print(f"note: {key} is listed but met in this run")

    print("PASS" if unlisted == 0 else "FAIL")
    return 0 if unlisted == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
