#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_swap.py: deliberate test bug, RVT cells swapped to SLVT
# ----------------------------------------------------------------------------

# This is a deliberate test bug for the SLVT share check. It swaps every
# RVT cell of a netlist to its SLVT twin, which puts the share far over 28%.

import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"\b(\w+_ASAP7_75t)_R\b", r"\1_SL", text)
if count == 0:
    sys.exit(f"{path}: no RVT cell")
open(path, "w").write(text)
print(f"{path}: {count} RVT cells swapped to SLVT")
