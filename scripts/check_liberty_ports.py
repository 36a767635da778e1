#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty_ports.py: block model port timing against flat timing
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def block(text, start):
    """Text between the brace at start and its match."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise ParseError("unbalanced braces")


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body, _ = block(text, match.end() - 1)
        axes = {}
        for axis in re.finditer(r"variable_(\d)\s*:\s*(\w+)\s*;", body):
            axes[int(axis.group(1))] = [axis.group(2), None]
        for index in re.finditer(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body):
            axes[int(index.group(1))][1] = numbers(index.group(2))
        templates[match.group(1)] = [axes[key] for key in sorted(axes)]
    return templates


def read_table(body, name, templates):
    match = re.search(name + r"\s*\(\s*(\w+)\s*\)\s*\{", body)
    if not match:
        return None
    table, _ = block(body, match.end() - 1)
    template = templates.get(match.group(1))
    if template is None:
        raise ParseError(f"unknown template {match.group(1)}")
    values_match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not values_match:
        raise ParseError(f"{name} without values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values_match.group(1))]
    return template, rows


def lookup(table, point):
    """Value of a table at a point, linear between and beyond its indexes."""
    template, rows = table
    if len(template) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        template = [["none", [0.0]]] + template
        point = {"none": 0.0, **point}
    (first_name, first_index), (second_name, second_index) = template

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        upper = 1
        while upper < len(index) - 1 and index[upper] < value:
            upper += 1
        share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    total = 0.0
    for row, row_weight in weights(first_index, point[first_name]):
        for column, column_weight in weights(second_index, point[second_name]):
            total += row_weight * column_weight * rows[row][column]
    return total


def read_model(path):
    """Model figures by port and related clock: setup and hold of inputs,
    late and early clock-to-output time of outputs, insertion delay of
    clocks. Transitions are zero, and an output drives its own capacitance
    alone."""
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(text)
    figures = {}
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text))
    if not pins:
        raise ParseError(f"{path}: no pins")
    for pin in pins:
        body, _ = block(text, pin.end() - 1)
        name = pin.group(1)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body, re.M)
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0,
                 "total_output_net_capacitance": float(capacitance.group(1)) if capacitance else 0.0}
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc, _ = block(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?\s*;", arc)
            kind = kind.group(1) if kind else "combinational"
            related = related.group(1) if related else name
            early = "sdf_cond" in arc
            if kind in ("setup_rising", "hold_rising"):
                tables = [read_table(arc, "rise_constraint", templates),
                          read_table(arc, "fall_constraint", templates)]
                key = ("input", name, related)
                column = 0 if kind == "setup_rising" else 1
            elif kind in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path"):
                tables = [read_table(arc, "cell_rise", templates),
                          read_table(arc, "cell_fall", templates)]
                if kind != "rising_edge":
                    tables = tables[:1]
                if kind == "rising_edge":
                    key = ("output", name, related)
                    column = 1 if early else 0
                else:
                    key = ("insertion", name, name)
                    column = 0 if kind == "max_clock_tree_path" else 1
                    early = kind == "min_clock_tree_path"
            else:
                continue
            values = [lookup(table, point) for table in tables if table]
            if not values:
                raise ParseError(f"{path}: {name} {kind} without tables")
            value = min(values) if early else max(values)
            figures.setdefault(key, [None, None])[column] = value
    return figures


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def read_flat(path):
    """Flat figures by mode, then by kind, port and clock."""
    figures = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["mode", "kind", "port", "clock"]:
            raise ParseError(f"{path}: no header")
        for line in handle:
            words = line.split()
            if len(words) != 6:
                raise ParseError(f"{path}: line not read: {line.strip()}")
            mode, kind, port, clock, late, early = words
            figures.setdefault(mode, {})[(kind, port, clock)] = [float(late), float(early)]
    if not figures:
        raise ParseError(f"{path}: no figures")
    return figures


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(model, flat):
    """Worst figures of both sides and the largest difference over the ports
    that both time. Ports that only one side times are returned apart."""
    shared = sorted(set(model) & set(flat))
    worst = {}
    for kind in ("input", "output"):
        keys = [key for key in shared if key[0] == kind and model[key][0] is not None]
        worst[kind] = (max(model[key][0] for key in keys), max(flat[key][0] for key in keys)) if keys else None
    clock = ("insertion", "clk", "clk")
    worst["insertion"] = (model[clock][0], flat[clock][0]) if clock in shared else None
    largest = (0.0, None)
    for key in shared:
        for column in (0, 1):
            if model[key][column] is None:
                continue
            difference = flat[key][column] - model[key][column]
            if abs(difference) > abs(largest[0]):
                largest = (difference, key)
    return worst, largest, len(shared), sorted(set(model) - set(flat)), sorted(set(flat) - set(model))


def main():
    parser = argparse.ArgumentParser(description="Block model port timing against flat timing.")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "PORTS"))
    parser.add_argument("--checked-mode", default="func", help="mode the model is written for")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--table")
    args = parser.parse_args()

    rows = []
    failures = []
    notes = []
    for corner, liberty, ports in args.corner:
        try:
            model = read_model(liberty)
            flat_modes = read_flat(ports)
        except (OSError, ParseError, ValueError, IndexError, KeyError, TypeError) as error:
            print(f"check_liberty_ports: FAIL, {corner} not read: {error}")
            return 1
        if args.checked_mode not in flat_modes:
            failures.append(f"{corner}: no flat timing of {args.checked_mode}")
        for mode, flat in flat_modes.items():
            worst, (difference, key), count, model_only, flat_only = compare(model, flat)
            checked = mode == args.checked_mode
            passed = True
            if checked:
                if abs(difference) > args.tolerance:
                    passed = False
                    failures.append(f"{corner} {mode}: {key[0]} {key[1]} differs by {difference:.1f} ps")
                # Inputs bounded by set_max_delay alone have no clocked flat time.
                unclocked = [key for key in model_only if key[0] == "input"]
                if len(unclocked) != len(model_only) or flat_only:
                    passed = False
                    extra = (model_only + flat_only)[0]
                    failures.append(f"{corner} {mode}: {extra[0]} {extra[1]} timed by one side only")
                if unclocked and corner == args.corner[0][0]:
                    notes.append("Inputs with a delay bound alone (" + ", ".join(key[1] for key in unclocked)
                                 + ") have no clocked flat time and are left out.")
                if None in worst.values():
                    passed = False
                    failures.append(f"{corner} {mode}: inputs, outputs or the clk insertion missing")

            def pair(name):
                return ("-", "-") if worst[name] is None else tuple(f"{value:.1f}" for value in worst[name])
            rows.append([corner, mode, *pair("input"), *pair("output"), *pair("insertion"),
                         f"{difference:+.1f}", str(count),
                         ("pass" if passed else "FAIL") if checked else "listed"])

    # Table
    header = ["Corner", "Mode", "Setup model", "Setup flat", "Output model", "Output flat",
              "Insertion model", "Insertion flat", "Largest diff", "Ports", "Result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        "Port timing of the block model against the flat netlist and SPEF in ps,",
        "under the model's constraints: worst input setup, latest clock-to-output",
        "time and late clk insertion delay, and the largest difference of any",
        f"figure of any port. The model stands for {args.checked_mode}, where a difference over",
        f"{args.tolerance} ps fails. The other modes are listed against the same model.",
        "",
        rule,
        "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines += [""] + notes
    lines += [f"error: {failure}" for failure in failures]
    lines.append(f"check_liberty_ports: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
