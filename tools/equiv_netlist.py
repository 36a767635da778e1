#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_netlist.py: netlist copy without the given output ports
# ----------------------------------------------------------------------------

"""Copy a flat netlist, turning the named outputs of the top into wires.

The reference of the equivalence check leaves these outputs out too, so the
two designs have the same ports. Their drivers stay in the copy.
"""

import argparse
import re
import sys


def split_header(text, top):
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"module {top} not found")
    end = text.index(");", match.end())
    return match.end(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Port list
    start, end = split_header(text, args.top)
    names = [name.strip() for name in text[start:end].split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: no port {' '.join(missing)} on {args.top}")
    kept = [name for name in names if name not in args.ports]
    header = text[:start] + ",\n    ".join(kept) + text[end:end + 2]

    # Declarations, up to the end of the module
    body_end = text.find("endmodule", end)
    body = text[end + 2:body_end]
    for port in args.ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.MULTILINE)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no declaration 'output {port};' of its own")

    with open(args.output, "w") as handle:
        handle.write(header)
        handle.write(body)
        handle.write(text[body_end:])


if __name__ == "__main__":
    main()
