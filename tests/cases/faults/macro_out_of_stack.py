#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_out_of_stack.py: deliberate test bug, one macro leaves its stack
# ----------------------------------------------------------------------------

# This is a deliberate test bug for the floorplan check. It moves lane 3's
# column 1 SRAM 20 um east in the floorplan and placement DEFs, out of the
# lane's west stack.

import re
import sys

MACRO = r"u_lane_gen\[3\].u_lane.u_col_gen\[1\].u_column.u_sram.u_macro"
SHIFT = 20000

for path in sys.argv[1:]:
    text = open(path).read()
    pattern = re.compile(r"(- " + re.escape(MACRO) + r" \S+ \+ (?:FIXED|PLACED) \( )(\d+) ")
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + SHIFT} ", text)
    if count != 1:
        sys.exit(f"{path}: {count} placements of {MACRO}")
    open(path, "w").write(text)
    print(f"{path}: {MACRO} moved {SHIFT / 1000:.0f} um east")
