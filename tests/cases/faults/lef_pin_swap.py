#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pin_swap.py: deliberate test bug, two south pins swapped
# ----------------------------------------------------------------------------

# This is a deliberate test bug for the LEF pin order check. It swaps the
# shapes of s0_tdata[0] and s1_tdata[0] in the abstract.

import re
import sys

PINS = ["s0_tdata[0]", "s1_tdata[0]"]

path = sys.argv[1]
text = open(path).read()
ports = []
for pin in PINS:
    match = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?(    PORT\n.*?    END\n)", text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"{path}: no port of {pin}")
    ports.append(match)
first, second = sorted(ports, key=lambda match: match.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(path, "w").write(text)
print(f"{path}: shapes of {PINS[0]} and {PINS[1]} swapped")
