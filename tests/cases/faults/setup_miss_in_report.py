#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup_miss_in_report.py: deliberate test bug, a routed setup miss
# ----------------------------------------------------------------------------

# This is a deliberate test bug for the routed-timing check. It writes a
# setup WNS of -3.0 ps for func at the slow corner into the routed slack
# report, a miss that signoff/pending does not list.

import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
changed = 0
for index, line in enumerate(lines):
    fields = line.split()
    if fields[:2] == ["func", "func_slow"]:
        fields[2] = "-3.0"
        lines[index] = "{:<6} {:<11} {:>9} {:>12} {:>10} {:>12}".format(*fields)
        changed += 1
if changed != 1:
    sys.exit(f"{path}: {changed} rows of func_slow")
open(path, "w").write("\n".join(lines) + "\n")
print(f"{path}: func_slow setup WNS set to -3.0 ps")
