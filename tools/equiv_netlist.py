#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_netlist.py: netlist copy for the equivalence check
# ----------------------------------------------------------------------------

"""Copy a flat netlist, turning the named outputs of the top into wires.

The reference of the equivalence check leaves these outputs out too, so the
two designs have the same ports. Their drivers stay in the copy.
"""

import argparse
import re
import sys

# One cell instance: master, name, then the pin connections up to ");"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$\[\]\.]+)\s*\)")
COPY = re.compile(r"^(.*)_copy_\d+$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


def split_header(text, top):
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"module {top} not found")
    end = text.index(");", match.end())
    return match.end(), end


def strip(name):
    return name[1:] if name.startswith("\\") else name


def fold_gate_copies(body, gate_cells):
    """Join each copy of a clock gate back into the gate that it copies.

    The layout copies a gate once for every cluster of its registers. A copy
    is folded only when it has the gate's cell and its clock, enable and
    test enable come from the gate's drivers, with the same polarity,
    through buffers and inverters alone, so the copy and the gate switch
    alike. Returns the body and the count folded.
    """
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), strip(match.group(2)), match.group(3)
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name, connections, match.span()))
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in connections:
                drivers[connections[pin]] = (master, connections)

    # Source of a net through buffers and inverters, with its polarity. The
    # repair also buffers data nets with hold buffers and clock inverters.
    def source(net):
        inverted = False
        for _ in range(1000):
            if net not in drivers or not drivers[net][0].startswith(BUFFERS + INVERTERS):
                break
            inverted ^= drivers[net][0].startswith(INVERTERS)
            net = drivers[net][1]["A"]
        return (net, "inverted" if inverted else "true")

    gates = {name: (master, connections) for master, name, connections, _ in instances
             if re.match(gate_cells, master)}
    renames = {}
    removed = []
    for master, name, connections, span in instances:
        match = COPY.match(name)
        if not re.match(gate_cells, master) or not match:
            continue
        original = gates.get(match.group(1))
        if original is None:
            sys.exit(f"gate copy {name} has no gate {match.group(1)}")
        if original[0] != master:
            sys.exit(f"gate copy {name} is a {master}, its gate a {original[0]}")
        for pin in ("CLK", "ENA", "SE"):
            if source(connections[pin]) != source(original[1][pin]):
                sys.exit(f"gate copy {name}: {pin} comes from {source(connections[pin])}, "
                         f"the gate's from {source(original[1][pin])}")
        renames[connections["GCLK"]] = original[1]["GCLK"]
        removed.append(span)

    # Drop the copies and hang their loads on the gate's output
    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(body[last:start])
        last = end
    pieces.append(body[last:])
    body = "".join(pieces)

    def rename(match):
        net = match.group(2).strip()
        if net in renames:
            return f".{match.group(1)}({renames[net]} )" if renames[net].startswith("\\") \
                else f".{match.group(1)}({renames[net]})"
        return match.group(0)
    body = CONNECTION.sub(rename, body)
    return body, len(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("--fold-gate-copies", metavar="CELLS",
                        help="fold the layout's copies of clock gates whose cells match")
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

    if args.fold_gate_copies:
        body, folded = fold_gate_copies(body, args.fold_gate_copies)
        print(f"clock gate copies folded into their gates: {folded}")

    with open(args.output, "w") as handle:
        handle.write(header)
        handle.write(body)
        handle.write(text[body_end:])


if __name__ == "__main__":
    main()
