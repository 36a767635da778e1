#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_trace.py: merge losses by cause from the merge trace
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LANES = 6
COLUMNS = 4
LANE_FIELDS = ("seg", "rst", "out_ready", "room", "fifo_valid", "head_valid", "at_mark", "sram",
               "read_pending", "pop", "read_blocked", "stage", "bypass", "fifo_holds", "closed", "store")
MASK_FIELDS = {"head_valid", "at_mark", "sram", "read_pending", "pop", "read_blocked", "stage",
               "bypass", "fifo_holds"}

# Causes in table order. A lane cycle with several waiting columns takes the
# cause of the column whose next entry is furthest from its head cache,
# which is the order of UPSTREAM.
CAUSES = (
    ("backlog", "Column reading its SRAM backlog"),
    ("port", "A write and a read on one SRAM port"),
    ("refill", "Head refill after a pop"),
    ("stage", "Run for a column still in its write stage"),
    ("fifo", "Beat for a column in the ingress or lane FIFO"),
    ("input", "Lane without input (credit loop, source gaps)"),
    ("boundary", "Batch boundary"),
    ("egress", "Egress back-pressure (record FIFOs full)"),
    ("held", "Merge held with a segment ready"),
)
UPSTREAM = ("input", "fifo", "stage", "backlog", "port", "refill")

WINDOW_LINE = re.compile(r"(old )?window (\w+): log cycles (\d+) to (\d+)\b(.*)")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?[0-9.]+)$")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def read_trace(path):
    rows = []
    trailer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# end: "):
                match = re.fullmatch(r"# end: (\d+) rows", line)
                if not match:
                    raise TraceError(f"{path}:{number}: unparsed trailer: {line}")
                trailer = int(match.group(1))
                continue
            if line.startswith("#"):
                if trailer is not None:
                    raise TraceError(f"{path}:{number}: line after the trailer")
                continue
            if trailer is not None:
                raise TraceError(f"{path}:{number}: row after the trailer")
            rows.append(parse_row(path, number, line))
    if trailer is None:
        raise TraceError(f"{path}: no trailer, the trace is cut off")
    if trailer != len(rows):
        raise TraceError(f"{path}: trailer gives {trailer} rows, the file holds {len(rows)}")
    if not rows:
        raise TraceError(f"{path}: no rows")
    for before, after in zip(rows, rows[1:]):
        if after["cycle"] != before["cycle"] + 1:
            raise TraceError(f"{path}: cycle {after['cycle']} follows cycle {before['cycle']}")
    return rows


def parse_row(path, number, line):
    words = line.split()
    if len(words) != 6 + LANES:
        raise TraceError(f"{path}:{number}: {len(words)} fields, expected {6 + LANES}")
    try:
        cycle, log, log_segs, seg_total, fires, tready = (int(word) for word in words[:6])
        lanes = []
        for word in words[6:]:
            values = word.split(":")
            if len(values) != len(LANE_FIELDS):
                raise ValueError(f"lane field {word}")
            lane = {}
            for name, value in zip(LANE_FIELDS, values):
                lane[name] = int(value, 16) if name in MASK_FIELDS else int(value)
            lanes.append(lane)
    except ValueError as error:
        raise TraceError(f"{path}:{number}: unparsed row ({error}): {line[:80]}") from None
    return {"cycle": cycle, "log": log, "log_segs": log_segs, "seg_total": seg_total,
            "fires": fires, "tready": tready, "lanes": lanes}


# Running merged count and store of every lane after each row
def add_stores(path, rows):
    merged = [0] * LANES
    for row in rows:
        if sum(lane["closed"] for lane in row["lanes"]) != row["seg_total"]:
            raise TraceError(f"{path}: cycle {row['cycle']}: lanes closed {sum(lane['closed'] for lane in row['lanes'])} "
                             f"segments, the testbench counts {row['seg_total']}")
        if row["log"] >= 0 and row["log_segs"] != row["seg_total"]:
            raise TraceError(f"{path}: cycle {row['cycle']}: log holds {row['log_segs']} segments, "
                             f"the testbench counts {row['seg_total']}")
        row["store"] = []
        for index, lane in enumerate(row["lanes"]):
            merged[index] += lane["seg"]
            store = lane["closed"] - merged[index]
            if store != lane["store"]:
                raise TraceError(f"{path}: cycle {row['cycle']}: lane {index} stores {lane['store']} segments, "
                                 f"the trace's strobes give {store}")
            if store < 0:
                raise TraceError(f"{path}: cycle {row['cycle']}: lane {index} merged a segment before it was closed")
            row["store"].append(store)
        row["merged"] = list(merged)
    last = rows[-1]
    if any(last["store"]):
        raise TraceError(f"{path}: lanes still hold {last['store']} segments at the end of the run")


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

def bits(mask):
    return [(mask >> column) & 1 for column in range(COLUMNS)]


# A read dropped for a backlog write shows two cycles later, as a missing
# head whose read is in flight.
def column_cause(column, now, before, earlier):
    if (now["read_pending"] >> column) & 1 or (now["sram"] >> column) & 1:
        if ((before["read_blocked"] | earlier["read_blocked"]) >> column) & 1:
            return "port"
        if (before["pop"] >> column) & 1:
            return "refill"
        return "backlog"
    if ((now["stage"] | now["bypass"]) >> column) & 1:
        return "stage"
    if (now["fifo_holds"] >> column) & 1:
        return "fifo"
    return "input"


def lane_cause(rows, index, lane):
    now = rows[index]["lanes"][lane]
    if index < 2:
        raise TraceError(f"cycle {rows[index]['cycle']}: lane {lane} has no earlier rows to sort by")
    before = rows[index - 1]["lanes"][lane]
    earlier = rows[index - 2]["lanes"][lane]
    ready = [valid and not mark for valid, mark in zip(bits(now["head_valid"]), bits(now["at_mark"]))]

    if now["seg"]:
        if not all(ready) or not now["out_ready"]:
            raise TraceError(f"cycle {rows[index]['cycle']}: lane {lane} formed a segment without four heads "
                             f"and out_ready")
        return None
    if now["rst"]:
        raise TraceError(f"cycle {rows[index]['cycle']}: lane {lane} is in reset, no cause fits")
    # out_ready is the record FIFOs' room of the cycle before, and a low
    # out_ready without that cause counts as a held merge.
    if all(ready):
        if now["out_ready"] or before["room"]:
            return "held"
        return "egress"
    if now["at_mark"]:
        return "boundary"

    waiting = [column for column in range(COLUMNS) if not (now["head_valid"] >> column) & 1]
    if not waiting:
        raise TraceError(f"cycle {rows[index]['cycle']}: lane {lane} lacks a head, but no column waits")
    found = {column_cause(column, now, before, earlier) for column in waiting}
    for cause in UPSTREAM:
        if cause in found:
            return cause
    raise TraceError(f"cycle {rows[index]['cycle']}: lane {lane}: no cause fits {sorted(found)}")


def sort_window(rows, first, last):
    counts = {key: 0 for key, _ in CAUSES}
    formed = 0
    for index in range(first, last + 1):
        for lane in range(LANES):
            cause = lane_cause(rows, index, lane)
            if cause is None:
                formed += 1
            else:
                counts[cause] += 1
    lane_cycles = (last - first + 1) * LANES
    if formed + sum(counts.values()) != lane_cycles:
        raise TraceError("a lane cycle was sorted twice or not at all")
    return counts, formed, lane_cycles


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def read_log(path, failed_ok):
    windows = []
    figures = {}
    verdict = None
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdict = line
        match = WINDOW_LINE.match(line)
        if match:
            old, name, start, end, rest = match.groups()
            windows.append({"old": bool(old), "name": name, "start": int(start), "end": int(end), "rest": rest})
            continue
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    if verdict is None:
        raise TraceError(f"{path}: no BENCH line")
    if verdict != "BENCH PASS" and not failed_ok:
        raise TraceError(f"{path}: {verdict}")
    return windows, figures, verdict


def window_label(window):
    stem = window["name"][: -len("segments_per_lane_cycle")].rstrip("_") or "merge"
    return f"{stem} (old)" if window["old"] else stem


def check_window(run, window, rows, first, last, result, figures):
    start_row, end_row = rows[first - 1], rows[last]
    counted = end_row["log_segs"] - start_row["log_segs"]
    store_change = sum(end_row["store"]) - sum(start_row["store"])
    formed = result["formed"]
    if counted != formed + store_change:
        raise TraceError(f"{run}, {window_label(window)}: the testbench counts {counted} segments, the trace "
                         f"{formed} merged and a store change of {store_change}")
    match = re.search(r"\b(\d+) segments in (\d+) lane cycles", window["rest"])
    if match:
        if int(match.group(1)) != counted or int(match.group(2)) != result["lane_cycles"]:
            raise TraceError(f"{run}, {window_label(window)}: the log gives {match.group(0)}, the trace "
                             f"{counted} segments in {result['lane_cycles']} lane cycles")
    if not window["old"]:
        printed = figures.get(window["name"])
        if printed is None:
            raise TraceError(f"{run}: no FIGURE line for window {window['name']}")
        decimals = len(printed.partition(".")[2])
        value = f"{counted / result['lane_cycles']:.{decimals}f}"
        if value != printed:
            raise TraceError(f"{run}, {window_label(window)}: FIGURE {printed}, the trace gives {value}")
        result["figure"] = printed
    result["counted"] = counted


def log_rows(rows):
    index = {}
    for position, row in enumerate(rows):
        if row["log"] >= 0:
            if row["log"] in index:
                raise TraceError(f"log cycle {row['log']} appears twice in the trace")
            index[row["log"]] = position
    return index


def bench_windows(run, rows, log_path, failed_ok):
    windows, figures, verdict = read_log(log_path, failed_ok)
    chosen = [window for window in windows if window["name"].endswith("segments_per_lane_cycle")]
    if not chosen:
        raise TraceError(f"{log_path}: no segment window line")
    index = log_rows(rows)
    results = []
    for window in chosen:
        for cycle in (window["start"] - 1, window["end"]):
            if cycle not in index:
                raise TraceError(f"{run}: log cycle {cycle} of window {window['name']} is not in the trace")
        first, last = index[window["start"]], index[window["end"]]
        if last - first != window["end"] - window["start"] or index[window["start"] - 1] != first - 1:
            raise TraceError(f"{run}: the trace's log cycles of window {window['name']} are not consecutive")
        counts, formed, lane_cycles = sort_window(rows, first, last)
        result = {"run": run, "label": window_label(window), "unit": "log cycles",
                  "start": window["start"], "end": window["end"], "counts": counts, "formed": formed,
                  "lane_cycles": lane_cycles, "store_start": rows[first - 1]["store"],
                  "store_end": rows[last]["store"], "verdict": verdict}
        check_window(run, window, rows, first, last, result, figures)
        results.append(result)
    return results


def traffic_stretch(run, rows, log_path, failed_ok):
    _, _, verdict = read_log(log_path, failed_ok)
    busy = [position for position, row in enumerate(rows) if row["fires"]]
    if not busy:
        raise TraceError(f"{run}: no beat accepted")
    first, last = busy[0], busy[-1]
    if first < 2:
        raise TraceError(f"{run}: traffic starts in the trace's first rows")
    counts, formed, lane_cycles = sort_window(rows, first, last)
    counted = rows[last]["seg_total"] - rows[first - 1]["seg_total"]
    store_change = sum(rows[last]["store"]) - sum(rows[first - 1]["store"])
    if counted != formed + store_change:
        raise TraceError(f"{run}: the testbench counts {counted} segments, the trace {formed} merged and a store "
                         f"change of {store_change}")
    return [{"run": run, "label": "traffic", "unit": "cycles", "start": rows[first]["cycle"],
             "end": rows[last]["cycle"], "counts": counts, "formed": formed, "lane_cycles": lane_cycles,
             "counted": counted, "store_start": rows[first - 1]["store"], "store_end": rows[last]["store"],
             "verdict": verdict}]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def number(value):
    return f"{value:,}"


def write_table(path, results):
    names = [f"{result['run']} {result['label']}" for result in results]
    lines = [".. Generated by make merge-trace (scripts/merge_trace.py) from the merge trace and the testbench log",
             "", "Lane cycles of the merge", "========================", "",
             "The windows below are taken from the testbench log, or span a run's traffic from its first to its",
             "last accepted beat. Log cycles are those of the testbench's per-cycle log, cycles those of the run.",
             ""]
    body = []
    for name, result in zip(names, results):
        lost = result["lane_cycles"] - result["formed"]
        body.append([name, f"{result['unit']} {number(result['start'])} to {number(result['end'])}",
                     number(result["lane_cycles"]), number(result["formed"]), number(lost),
                     number(result["counted"]), result.get("figure", "-")])
    lines += table(["Window", "Span", "Lane cycles", "Segments formed", "Lost", "Testbench count", "Figure"], body)
    failed = {result["run"]: result["verdict"] for result in results if result["verdict"] != "BENCH PASS"}
    for run, verdict in failed.items():
        lines += ["", f"The testbench failed run {run}: {verdict}"]
    lines += ["", "Each lane cycle without a segment is counted once, under the cause below.", ""]
    body = []
    for key, title in CAUSES:
        body.append([title] + [number(result["counts"][key]) for result in results])
    body.append(["Total"] + [number(result["lane_cycles"] - result["formed"]) for result in results])
    lines += table(["Cause"] + names, body)
    lines += ["", "The store of a lane is the segments closed by accepted runs and not yet merged, after the",
              "cycle before the window and after its last cycle.", ""]
    body = []
    for name, result in zip(names, results):
        body.append([name] + [f"{start} to {end}" for start, end in zip(result["store_start"], result["store_end"])])
    lines += table(["Window"] + [f"Lane {lane}" for lane in range(LANES)], body)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of RUN.trace and RUN.log")
    parser.add_argument("--output", required=True)
    parser.add_argument("--windows", nargs="*", default=[], help="runs judged in the testbench's windows")
    parser.add_argument("--stretch", nargs="*", default=[], help="runs judged over their traffic")
    parser.add_argument("--failed-bench-ok", action="store_true",
                        help="sort the traces of runs that the testbench failed, and name the failure")
    args = parser.parse_args()

    output = Path(args.output)
    output.unlink(missing_ok=True)
    if not args.windows and not args.stretch:
        sys.exit("merge_trace: no runs given")
    results = []
    try:
        for run in args.windows + args.stretch:
            trace = Path(args.dir) / f"{run}.trace"
            log = Path(args.dir) / f"{run}.log"
            rows = read_trace(trace)
            add_stores(trace, rows)
            judge = bench_windows if run in args.windows else traffic_stretch
            results += judge(run, rows, log, args.failed_bench_ok)
    except (TraceError, OSError) as error:
        sys.exit(f"merge_trace: FAIL: {error}")
    write_table(output, results)
    print(f"merge_trace: {len(results)} windows written to {output}")


if __name__ == "__main__":
    main()
