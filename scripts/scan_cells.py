#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cells.py: cell wrappers for the other threshold voltages
# ----------------------------------------------------------------------------
"""Write wrapper modules for the LVT and SLVT cells of a netlist.

The platform's simulation models cover RVT only. Each wrapper takes the name
of a cell of another threshold voltage and holds the RVT model of the same
function. Outputs of the registers and latches are delayed by one time step,
so that a scan bit never races through the next flip-flop when the clock
tree has no delay.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
CELL_USE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+\S", re.M)
SEQUENTIAL = re.compile(r"\baltos_(dff|latch)")


def read_models(files):
    models = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        starts = [match for match in MODULE.finditer(text)]
        for index, match in enumerate(starts):
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports = [port.strip() for port in match.group(2).split(",")]
            models[match.group(1)] = {
                "ports": [(port, directions.get(port, "input")) for port in ports],
                "sequential": bool(SEQUENTIAL.search(body)),
            }
    return models


def wrapper(function, vt, model, delay):
    ports = model["ports"]
    lines = [f"module {function}_ASAP7_75t_{vt} ({', '.join(name for name, _ in ports)});"]
    for name, kind in ports:
        lines.append(f"  {kind} {name};")
    connections = []
    for name, kind in ports:
        if kind == "output" and model["sequential"]:
            lines.append(f"  wire {name}_cell;")
            lines.append(f"  assign #{delay} {name} = {name}_cell;")
            connections.append(f".{name}({name}_cell)")
        else:
            connections.append(f".{name}({name})")
    lines.append(f"  {function}_ASAP7_75t_R model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="RVT model files")
    parser.add_argument("--delay", default="0.01", help="register output delay (ns)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    with open(args.netlist) as handle:
        used = sorted(set(CELL_USE.findall(handle.read())))

    missing = [f"{function}_ASAP7_75t_{vt}" for function, vt in used if function not in models]
    if missing:
        sys.exit(f"no RVT model for {len(missing)} cells, such as {missing[0]}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for function, vt in used:
            out.write(wrapper(function, vt, models[function], args.delay) + "\n\n")
    sequential = sum(models[function]["sequential"] for function, _ in used)
    print(f"scan cells: {len(used)} wrappers, {sequential} of them registers or latches")


if __name__ == "__main__":
    main()
