#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py: worst setup and hold paths of a sign-off run
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

TSV_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded",
    "macro_pin", "nearest", "no_view", "pad", "pin_latency", "port", "reference", "register",
    "sdc", "sink", "slack", "unannotated", "warning", "width", "worst",
}

TEXT_ITEMS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "library setup time",
    "library hold time", "library recovery time", "library removal time", "max_delay",
    "min_delay", "clock gating setup time", "clock gating hold time",
    "time borrowed from endpoint", "time given to startpoint",
}

HOLD_CELL = re.compile(r"^HB\d")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")


class Failure(Exception):
    pass


def tag(name):
    return re.sub(r"\W", "_", name)


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing file: {path}")
    return Path(path)


# ----------------------------------------------------------------------------
# Sign-off's endpoint table
# ----------------------------------------------------------------------------

@dataclass
class Endpoint:
    side: str
    role: str
    is_port: bool
    slack: float
    end: str
    start: str


@dataclass
class Facts:
    slacks: list = field(default_factory=list)
    worst: dict = field(default_factory=dict)


def read_facts(path):
    facts = Facts()
    ended = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}: unparsed line: {line.rstrip()[:120]}"
            if kind not in TSV_KINDS or ended:
                raise Failure(where)
            try:
                if kind == "slack":
                    side, role, is_port, slack, end, start = fields[1:]
                    if side not in ("max", "min") or is_port not in ("0", "1"):
                        raise ValueError
                    facts.slacks.append(Endpoint(side, role, is_port == "1", float(slack) * 1000,
                                                 end, start))
                elif kind == "worst":
                    side, slack = fields[1:]
                    facts.worst[side] = float(slack) * 1000
                elif kind == "end":
                    ended = True
            except ValueError:
                raise Failure(where) from None
    if not ended:
        raise Failure(f"{path}: no end row, the table is cut short")
    if set(facts.worst) != {"max", "min"}:
        raise Failure(f"{path}: no worst rows")
    return facts


def read_libraries(path, signoff):
    text = need(path).read_text()
    libs = re.search(r'set ::so::libs \[list ((?:"[^"]*"\s*)+)\]', text)
    here = re.search(r'set ::so::here "([^"]*)"', text)
    if not libs or not here:
        raise Failure(f"{path}: no library list")
    # Sign-off's own Liberty copies move with its folder.
    root = str(Path(here.group(1)).parents[2])
    files = []
    for name in re.findall(r'"([^"]*)"', libs.group(1)):
        if name.startswith(root + "/"):
            name = str(signoff / name[len(root) + 1:])
        files.append(str(need(name)))
    return files


# ----------------------------------------------------------------------------
# Path reports, sign-off's and OpenSTA's
# ----------------------------------------------------------------------------

@dataclass
class Point:
    label: str
    time: float
    delay: float = None
    pin: str = None
    cell: str = None


@dataclass
class TimedPath:
    start: str
    end: str
    start_note: str
    end_note: str
    group: str
    side: str
    points: list
    slack: float = None
    start_pin: str = None
    end_pin: str = None
    launch_clock: str = None
    capture_clock: str = None
    launch_edge: float = 0.0
    launch_latency: float = None
    capture_latency: float = None
    data_delay: float = None
    reconvergence: float = 0.0
    arrival: float = None
    cells: list = field(default_factory=list)
    hold_cells: list = field(default_factory=list)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_line(line, where):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)) * 1000)
    text = " ".join(tokens)
    if not numbers:
        raise Failure(f"{where}: unparsed line: {line.strip()}")
    pin = re.match(r"^[v^] (\S+) \(([^)]+)\)$", text)
    if pin:
        return Point("pin", numbers[-1], numbers[-2] if len(numbers) > 1 else None,
                     pin.group(1), pin.group(2))
    edge = re.match(r"^clock (\S+) \((rise|fall) edge\)$", text)
    if edge:
        return Point("edge " + edge.group(1), numbers[-1])
    if re.match(r"^slack \((MET|VIOLATED)\)$", text):
        return Point("slack", numbers[-1])
    item = re.sub(r"^[v^] ", "", text)
    if item in TEXT_ITEMS:
        return Point(item, numbers[-1], numbers[-2] if len(numbers) > 1 else None)
    raise Failure(f"{where}: unparsed line: {line.strip()}")


def read_report(path):
    paths = []
    current = None
    pending = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = line.strip()
        heading = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)(?: (\(.*\)))?$", text)
        if not text or set(text) == {"-"} or text.split() == \
                ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
            continue
        if re.match(r"^\[WARNING STA-\d+\] ", text) and current is None:
            continue
        if heading:
            key, name, note = heading.groups()
            if key == "Startpoint":
                current = TimedPath(name, None, note or "", "", None, None, [])
                paths.append(current)
            elif current is None:
                raise Failure(f"{where}: unparsed line: {text}")
            elif key == "Endpoint":
                current.end, current.end_note = name, note or ""
            elif key == "Path Group":
                current.group = text.split(": ", 1)[1]
            else:
                current.side = name
            pending = key if note is None and key in ("Startpoint", "Endpoint") else None
            continue
        if pending and text.startswith("(") and text.endswith(")"):
            if pending == "Startpoint":
                current.start_note = text
            else:
                current.end_note = text
            pending = None
            continue
        if re.match(r"^Path Group: path delay$", text) and current:
            current.group = "path delay"
            continue
        if current is None:
            raise Failure(f"{where}: unparsed line: {text}")
        point = parse_line(line, where)
        current.points.append(point)
        if point.label == "slack":
            current.slack = point.time
    for timed in paths:
        analyse(timed, path)
    return paths


def clock_of(note):
    found = re.search(r"clocked by (\S+?)\)?$", note)
    return found.group(1) if found else None


def analyse(timed, source):
    labels = [point.label for point in timed.points]
    if timed.slack is None or "data arrival time" not in labels or "data required time" not in labels:
        raise Failure(f"{source}: path {timed.start} to {timed.end} is incomplete")
    arrival_at = labels.index("data arrival time")
    launch = timed.points[:arrival_at]
    capture = timed.points[arrival_at + 1:labels.index("data required time")]
    timed.arrival = timed.points[arrival_at].time
    timed.launch_clock = clock_of(timed.start_note)
    timed.capture_clock = clock_of(timed.end_note)
    pins = [index for index, point in enumerate(launch) if point.label == "pin"]
    if not pins:
        raise Failure(f"{source}: path {timed.start} to {timed.end} has no pins")
    end_point = launch[pins[-1]]
    timed.end_pin = end_point.pin

    # Launch latency and the first pin of the data path
    edge = next((point.time for point in launch if point.label.startswith("edge ")), None)
    timed.launch_edge = edge or 0.0
    if "input port" in timed.start_note:
        labels_launch = [point.label for point in launch]
        if "input external delay" in labels_launch:
            external = labels_launch.index("input external delay")
            begin = external
            if edge is not None and external > 0:
                timed.launch_latency = launch[external - 1].time - edge
        else:
            begin = next(index for index in pins if launch[index].pin == timed.start)
        timed.start_pin = timed.start
        data_from = launch[begin].time
        first_cell = next(index for index in pins if launch[index].pin == timed.start) + 1
    else:
        own = [index for index in pins if instance_of(launch[index].pin) == timed.start]
        if len(own) < 2:
            raise Failure(f"{source}: no clock and output pin of {timed.start}")
        if edge is not None:
            timed.launch_latency = launch[own[0]].time - edge
        timed.start_pin = launch[own[1]].pin
        data_from = launch[own[0]].time
        first_cell = own[1] + 1
    timed.data_delay = timed.arrival - data_from
    timed.reconvergence = sum(abs(point.delay or 0) for point in timed.points
                              if point.label == "clock reconvergence pessimism")

    # Cells between start and end
    for index in pins:
        point = launch[index]
        if index < first_cell or point is end_point:
            continue
        if point.cell in ("in", "out") or instance_of(point.pin) in (None, timed.start):
            raise Failure(f"{source}: unexpected pin {point.pin} on {timed.start} to {timed.end}")
        entry = (instance_of(point.pin), point.cell, point.delay)
        if HOLD_CELL.match(point.cell):
            timed.hold_cells.append(entry)
        else:
            timed.cells.append(entry)

    # Capture latency
    edge = next((point.time for point in capture if point.label.startswith("edge ")), None)
    if edge is not None:
        if "output port" in timed.end_note:
            labels_capture = [point.label for point in capture]
            external = labels_capture.index("output external delay")
            timed.capture_latency = capture[external - 1].time - edge
        else:
            own = [point for point in capture
                   if point.label == "pin" and instance_of(point.pin) == timed.end]
            if not own:
                raise Failure(f"{source}: no clock pin of {timed.end}")
            timed.capture_latency = own[0].time - edge


# ----------------------------------------------------------------------------
# OpenSTA runs
# ----------------------------------------------------------------------------

@dataclass
class Job:
    ident: str
    side: str
    start: str
    end: str
    fanout: bool = False


def run_sta(arguments, scene, jobs, libs, netlist, signoff):
    mode, corner = scene.split("/")
    folder = Path(arguments.work) / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.rpt"):
        old.unlink()
    (folder / "libs.txt").write_text("\n".join(libs) + "\n")
    with open(folder / "jobs.tsv", "w") as table:
        for job in jobs:
            kind = "fanout" if job.fanout else "path"
            row = [kind, job.ident, job.side, job.start] + ([] if job.fanout else [job.end])
            table.write("\t".join(row) + "\n")
    environment = dict(os.environ,
                       WORST_OUT=str(folder), WORST_JOBS=str(folder / "jobs.tsv"),
                       WORST_LIBS=str(folder / "libs.txt"), WORST_NETLIST=str(netlist),
                       WORST_TOP=arguments.top,
                       WORST_SDC=str(need(signoff / "timing" / mode / corner / "effective.sdc")),
                       WORST_SPEF=str(need(signoff / "parasitics" / f"{corner}.spef")))
    script = Path(__file__).with_suffix(".tcl")
    command = [arguments.sta, "-threads", str(arguments.threads), "-no_splash", "-exit", str(script)]
    with open(folder / "sta.log", "w") as log:
        try:
            done = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout)
        except FileNotFoundError:
            raise Failure(f"{arguments.sta}: not found") from None
        except subprocess.TimeoutExpired:
            raise Failure(f"{scene}: sta timed out after {arguments.timeout} s") from None
    text = (folder / "sta.log").read_text()
    if done.returncode != 0 or "worst_paths:" not in text or re.search(r"^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        raise Failure(f"{scene}: sta failed (exit {done.returncode}), see {folder}/sta.log\n{tail}")

    slacks = {}
    for line in (folder / "slacks.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{folder}/slacks.tsv: unparsed line: {line}")
        ident, kind, slack, side, start, end = fields
        slacks[(ident, kind)] = (None if slack == "none" else float(slack) * 1000, side, start, end)
    results = {}
    for (ident, kind), (slack, side, start, end) in slacks.items():
        if slack is None:
            continue
        found = read_report(folder / f"{ident}.{kind}.rpt")
        if len(found) != 1:
            raise Failure(f"{folder}/{ident}.{kind}.rpt: {len(found)} paths, not one")
        found[0].slack_exact = slack
        results[(ident, kind)] = found[0]
    return slacks, results


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def block_of(name, is_port):
    if is_port:
        return re.sub(r"\[\d+\]$", "", name) + " port"
    instance = instance_of(name) or name
    units = [re.sub(r"\[\d+\]", "", part) for part in instance.split(".")[:-1]]
    lane = "u_lane_gen" in units
    named = [unit[2:] for unit in units
             if unit.startswith("u_") and unit not in ("u_lane_gen", "u_lane")
             and not unit.endswith("_gen")]
    label = ".".join(named) or "top"
    return ("lane " if lane else "") + label


def class_of(timed, end_is_port):
    start = block_of(timed.start_pin, "input port" in timed.start_note)
    end = block_of(timed.end_pin, end_is_port)
    label = f"{start} to {end}"
    if timed.end_pin.endswith("/SI"):
        label += ", scan input"
    if timed.launch_clock and timed.capture_clock and timed.launch_clock != timed.capture_clock:
        label += f", {timed.launch_clock} to {timed.capture_clock}"
    return label


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def ps(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}" if digits == 1 else f"{value:.{digits}f}"


def plain(value):
    return "n/a" if value is None else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run.")
    parser.add_argument("signoff", nargs="?", default="build/signoff/rpe")
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    parser.add_argument("--top", default="rpe_top")
    parser.add_argument("--setup", nargs="*", default=["func/SS", "mbist/SS"], metavar="MODE/CORNER")
    parser.add_argument("--hold", nargs="*", default=["func/FF", "func/SS"], metavar="MODE/CORNER")
    parser.add_argument("--compare", nargs="*", default=["mbist", "shift"], metavar="MODE",
                        help="modes whose hold is compared with the first hold scene's mode")
    parser.add_argument("--fanout", nargs="*", default=[], metavar="PORT",
                        help="input ports whose every endpoint is timed in the first setup and hold scene")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--work", default="build/worst_paths")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--runs", type=int, default=2, help="sta runs at once")
    parser.add_argument("--timeout", type=int, default=1800, help="s for each sta run")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    netlist = need(arguments.netlist)
    wanted = [("max", scene) for scene in arguments.setup] + [("min", scene) for scene in arguments.hold]
    for side, scene in wanted:
        if not re.match(r"^[\w-]+/[\w-]+$", scene):
            raise Failure(f"scene {scene} is not MODE/CORNER")
        need(signoff / "timing" / scene / ("setup.rpt" if side == "max" else "hold.rpt"))

    # Sign-off's figures
    facts = {}
    for _, scene in wanted:
        if scene not in facts:
            facts[scene] = read_facts(signoff / "timing" / scene / "sta.tsv")
    compare = {}
    base_mode = arguments.hold[0].split("/")[0] if arguments.hold else None
    for corner in sorted({scene.split("/")[1] for scene in arguments.hold} if arguments.compare else []):
        for mode in [base_mode] + arguments.compare:
            scene = f"{mode}/{corner}"
            if scene not in facts:
                facts[scene] = read_facts(signoff / "timing" / scene / "sta.tsv")
            compare[scene] = facts[scene]

    # Jobs for each scene
    jobs = {}
    chosen = {}
    for side, scene in wanted:
        ranked = sorted((row for row in facts[scene].slacks if row.side == side),
                        key=lambda row: (row.slack, row.end))[:arguments.count]
        if len(ranked) < arguments.count:
            raise Failure(f"{scene}: only {len(ranked)} {side} endpoints")
        chosen[(side, scene)] = ranked
        for rank, row in enumerate(ranked, 1):
            jobs.setdefault(scene, []).append(Job(f"{side}{rank}", side, row.start, row.end))
    for port in arguments.fanout:
        for side, scenes in (("max", arguments.setup), ("min", arguments.hold)):
            if scenes:
                jobs[scenes[0]].append(Job(f"{side}_{tag(port)}", side, port, None, True))

    libraries = {scene: read_libraries(signoff / "timing" / scene / "sta.tcl", signoff) for scene in jobs}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.runs) as pool:
        running = {pool.submit(run_sta, arguments, scene, scene_jobs, libraries[scene], netlist, signoff): scene
                   for scene, scene_jobs in jobs.items()}
        for future in concurrent.futures.as_completed(running):
            results[running[future]] = future.result()

    # Agreement with sign-off
    errors = []
    largest = 0.0
    sections = []
    for side, scene in wanted:
        slacks, reports = results[scene]
        own_report = read_report(signoff / "timing" / scene / ("setup.rpt" if side == "max" else "hold.rpt"))
        shown = {(timed.start_pin, timed.end_pin): timed for timed in own_report}
        rows = []
        for rank, row in enumerate(chosen[(side, scene)], 1):
            ident = f"{side}{rank}"
            if (ident, "derated") not in reports or (ident, "nominal") not in reports:
                errors.append(f"{scene}: OpenSTA found no path from {row.start} to {row.end}")
                continue
            timed = reports[(ident, "derated")]
            nominal = reports[(ident, "nominal")]
            difference = abs(timed.slack_exact - row.slack)
            largest = max(largest, difference)
            if difference > arguments.tolerance:
                errors.append(f"{scene} {side}: {row.start} to {row.end}: OpenSTA {timed.slack_exact:.4f} ps, "
                              f"sign-off {row.slack:.4f} ps")
            if (timed.start_pin, timed.end_pin) != (row.start, row.end):
                errors.append(f"{scene} {side}: OpenSTA's path runs {timed.start_pin} to {timed.end_pin}, "
                              f"not {row.start} to {row.end}")
            source = "OpenSTA"
            theirs = shown.get((row.start, row.end))
            if theirs is not None:
                source = "sign-off"
                if abs(theirs.slack - row.slack) > arguments.tolerance or \
                        len(theirs.cells) != len(timed.cells) or len(theirs.hold_cells) != len(timed.hold_cells):
                    errors.append(f"{scene} {side}: sign-off's report of {row.start} to {row.end} differs")
                timed = theirs
            rows.append((row, timed, nominal, source))
        sections.append((side, scene, rows))

    fanouts = []
    for port in arguments.fanout:
        found = {}
        for side, scenes in (("max", arguments.setup), ("min", arguments.hold)):
            if not scenes:
                continue
            slacks, reports = results[scenes[0]]
            prefix = f"{side}_{tag(port)}."
            for (ident, kind), (slack, _, _, end) in slacks.items():
                if ident.startswith(prefix) and kind == "derated":
                    found.setdefault(end, {})[side] = reports.get((ident, kind))
        fanouts.append((port, found))

    print_tables(arguments, signoff, facts, sections, compare, base_mode, fanouts, largest, errors)
    if errors:
        raise Failure("slacks disagree with sign-off:\n  " + "\n  ".join(errors))


def print_tables(arguments, signoff, facts, sections, compare, base_mode, fanouts, largest, errors):
    side_names = {"max": "Setup", "min": "Hold"}
    print(f"Worst paths of {signoff}")
    print()
    print("Worst slack of each scene, from sign-off's endpoint table.")
    print()
    rows = []
    for scene in sorted(facts):
        rows.append((scene, ps(facts[scene].worst["max"]), ps(facts[scene].worst["min"]),
                     sum(1 for row in facts[scene].slacks if row.side == "max"),
                     sum(1 for row in facts[scene].slacks if row.side == "min")))
    print(table(("Scene", "Setup (ps)", "Hold (ps)", "Setup ends", "Hold ends"), rows))
    print()

    for side, scene, rows in sections:
        print(f"{side_names[side]} at {scene}, the {arguments.count} worst endpoints by class.")
        print()
        groups = {}
        for row, timed, nominal, source in rows:
            groups.setdefault(class_of(timed, row.is_port), []).append((row, timed, nominal, source))
        lines = []
        for label, members in sorted(groups.items(), key=lambda item: min(m[0].slack for m in item[1])):
            for row, timed, nominal, source in sorted(members, key=lambda member: member[0].slack):
                cost = nominal.slack_exact - row.slack
                share = 100 * cost / (nominal.arrival - nominal.launch_edge)
                skew = None
                if timed.capture_latency is not None and timed.launch_latency is not None:
                    skew = timed.capture_latency - timed.launch_latency
                hold = len(timed.hold_cells)
                hold_text = f"{hold} ({sum(cell[2] for cell in timed.hold_cells):.1f})" if hold else "0"
                lines.append((label, literal(row.start), literal(row.end), ps(row.slack),
                              len(timed.cells), hold_text, ps(skew), plain(timed.reconvergence),
                              f"{cost:.1f}", f"{share:.1f}", source))
        print(table(("Class", "Start", "End", "Slack (ps)", "Cells", "Hold cells (ps)", "Skew (ps)",
                     "CRPR (ps)", "Derate (ps)", "Share (%)", "Path from"), lines))
        print()

    if compare:
        print(f"Hold of the other modes against {base_mode}, endpoint by endpoint.")
        print()
        lines = []
        for scene, scene_facts in compare.items():
            mode, corner = scene.split("/")
            if mode == base_mode:
                continue
            base = {(row.end, row.role): row.slack for row in compare[f"{base_mode}/{corner}"].slacks
                    if row.side == "min"}
            worse = [(row.slack - base[(row.end, row.role)], row) for row in scene_facts.slacks
                     if row.side == "min" and (row.end, row.role) in base
                     and row.slack < base[(row.end, row.role)] - arguments.tolerance]
            own = [row for row in scene_facts.slacks if row.side == "min" and (row.end, row.role) not in base]
            worst = min(worse, key=lambda item: item[1].slack)[1] if worse else None
            lines.append((scene, ps(scene_facts.worst["min"]),
                          ps(compare[f"{base_mode}/{corner}"].worst["min"]), len(worse),
                          literal(worst.end) if worst else "none",
                          ps(worst.slack) if worst else "n/a",
                          ps(base[(worst.end, worst.role)]) if worst else "n/a", len(own)))
        print(table(("Scene", "Worst (ps)", f"{base_mode} (ps)", "Ends worse", "Worst of those",
                     "Slack (ps)", f"In {base_mode} (ps)", "Own ends"), lines))
        print()

    for port, found in fanouts:
        setup_scene = arguments.setup[0] if arguments.setup else "none"
        hold_scene = arguments.hold[0] if arguments.hold else "none"
        print(f"Every register that {literal(port)} reaches, setup at {setup_scene} and hold at {hold_scene}.")
        print()
        lines = []
        for end, by_side in sorted(found.items(),
                                   key=lambda item: item[1]["min"].slack if item[1].get("min") else 1e9):
            setup, hold = by_side.get("max"), by_side.get("min")
            lines.append((literal(end),
                          ps(setup.slack_exact) if setup else "n/a",
                          " ".join(cell[0] for cell in setup.hold_cells) if setup and setup.hold_cells else "none",
                          ps(hold.slack_exact) if hold else "n/a",
                          plain(hold.launch_latency) if hold else "n/a",
                          plain(hold.capture_latency) if hold else "n/a",
                          " ".join(cell[0] for cell in hold.hold_cells) if hold and hold.hold_cells else "none"))
        print(table(("End", "Setup (ps)", "Hold cells, setup path", "Hold (ps)", "Reference (ps)",
                     "Capture (ps)", "Hold cells, hold path"), lines))
        print()

    count = sum(len(rows) for _, _, rows in sections)
    if errors:
        print(f"{len(errors)} disagreements with sign-off among the {count} paths, the largest slack "
              f"difference {largest:.4f} ps.")
    else:
        print(f"Each of the {count} slacks from OpenSTA is within {arguments.tolerance} ps of sign-off's, "
              f"the largest difference {largest:.4f} ps.")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"worst_paths: {failure}", file=sys.stderr)
        sys.exit(1)
