#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_power_goal.py: clock, sequential and combinational power goal
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GROUPS = ("clock", "sequential", "combinational")


def main():
    parser = argparse.ArgumentParser(description="Power estimate against the power goal")
    parser.add_argument("report", help="report of scripts/power_estimate.tcl")
    parser.add_argument("--max-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"FAIL {error}")

    totals = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            if len(fields) != 6:
                sys.exit(f"FAIL {args.report}: unreadable line: {line}")
            totals[fields[0]] = float(fields[5])
    missing = [group for group in GROUPS if group not in totals]
    if missing:
        sys.exit(f"FAIL {args.report}: no {', '.join(missing)} group")

    together = sum(totals.values())
    match = re.search(r"together: ([0-9.]+) mW", text)
    if not match or abs(float(match.group(1)) - together) > 0.01:
        sys.exit(f"FAIL {args.report}: groups do not add up to the report's sum")

    for group in GROUPS:
        print(f"{group:<16} {totals[group]:8.3f} mW")
    print(f"{'together':<16} {together:8.3f} mW, goal {args.max_mw:.2f} mW")
    if together > args.max_mw:
        print("POWER GOAL FAIL: over the goal")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
