#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mbist_sweep.py: MBIST fault sweep over every SRAM macro
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

LANES = 6
LANE_MACROS = 6
FAIL_BITS = 38
DONE_BIT = 38

# Depth and word width of each macro kind
KINDS = {
    "column": (256, 64),
    "run_fifo": (256, 64),
    "sel_fifo": (128, 64),
    "stage": (64, 256),
}

FAULTS = ["stuck0", "stuck1", "norise", "nofall"]

STATUS_LINE = re.compile(r"^status after MBIST: ([0-9a-fA-FxXzZ]+)\s*$")
PLANTED_LINE = re.compile(r": bit \d+ of word \d+ (stuck at [01]|cannot rise|cannot fall)\s*$")
CYCLES_LINE = re.compile(r"^FIGURE mbist_cycles (\d+)")


def macros():
    for lane in range(LANES):
        prefix = f"u_lane_gen[{lane}].u_lane"
        for column in range(4):
            yield (f"lane{lane}_col{column}", "column",
                   f"{prefix}.u_col_gen[{column}].u_column.u_sram", LANE_MACROS * lane + column)
        yield f"lane{lane}_run", "run_fifo", f"{prefix}.u_run_fifo.u_sram", LANE_MACROS * lane + 4
        yield f"lane{lane}_sel", "sel_fifo", f"{prefix}.u_sel_fifo.u_sram", LANE_MACROS * lane + 5
    for bank in range(2):
        yield f"stage{bank}", "stage", f"u_egress.u_stage_gen[{bank}].u_sram", LANES * LANE_MACROS + bank


def fault_args(fault, path, address, bit):
    if fault.startswith("stuck"):
        return [f"+stuck_macro={path}", f"+stuck_addr={address}", f"+stuck_bit={bit}",
                f"+stuck_value={fault[-1]}"]
    direction = "rise" if fault == "norise" else "fall"
    return [f"+transition_macro={path}", f"+transition_addr={address}", f"+transition_bit={bit}",
            f"+transition_dir={direction}"]


# A run is (name, kind, fault, expected fail bit or None, plusargs).
def sweep_runs():
    runs = [("fault_free", "none", "none", None, ["+test=mbist"])]
    for name, kind, path, fail_bit in macros():
        depth, width = KINDS[kind]
        for fault in FAULTS:
            for address in (0, depth // 2, depth - 1):
                for bit in (0, width * 3 // 4 - 1, width - 1):
                    runs.append((f"{name}_{fault}_a{address}_b{bit}", kind, fault, fail_bit,
                                 ["+test=mbist_fault"] + fault_args(fault, path, address, bit)))
    return runs


def run_line(run):
    name, kind, fault, fail_bit, args = run
    return " ".join([name, kind, fault, "-" if fail_bit is None else str(fail_bit)] + args)


def read_runs(path):
    runs = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            fail_bit = None if words[3] == "-" else int(words[3])
            runs.append((words[0], words[1], words[2], fail_bit, words[4:]))
    return runs


def judge(text, status, fail_bit, args):
    if status == "timeout":
        return "timed out"
    if status != 0:
        return f"exit {status}"
    lines = text.splitlines()
    bench = [line.strip() for line in lines if line.startswith("BENCH")]
    if not bench:
        return "no BENCH line"
    if bench[-1] != "BENCH PASS":
        return bench[-1]

    # Fail bits of the snapshot against the expected macro
    values = [match.group(1) for match in map(STATUS_LINE.match, lines) if match]
    if not values:
        return "no status line"
    if re.search(r"[xXzZ]", values[0]):
        return f"unknown bits in status {values[0]}"
    snapshot = int(values[0], 16)
    fail_bits = snapshot & ((1 << FAIL_BITS) - 1)
    wanted = 0 if fail_bit is None else 1 << fail_bit
    if fail_bits != wanted:
        return f"fail bits {fail_bits:010x}, expected {wanted:010x}"
    if not snapshot >> DONE_BIT & 1:
        return "mbist_done bit clear in the snapshot"

    # Planted faults against the named macros
    planted = [line for line in lines if PLANTED_LINE.search(line)]
    paths = [path for arg in args if arg.startswith(("+stuck_macro=", "+transition_macro="))
             for path in arg.split("=", 1)[1].split(",")]
    if len(planted) != len(paths):
        return f"fault taken by {len(planted)} macros, {len(paths)} named"
    for path in paths:
        if not any(path in line for line in planted):
            return f"no macro took the fault in {path}"
    return None


def simulate(command, run, logs, timeout):
    name, kind, fault, fail_bit, args = run
    log = os.path.join(logs, name + ".log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command + args, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = "timeout"
    except OSError as error:
        return run, f"cannot run: {error.strerror}", time.time() - start, "-"
    with open(log, errors="replace") as handle:
        text = handle.read()
    cycles = [match.group(1) for match in map(CYCLES_LINE.match, text.splitlines()) if match]
    return run, judge(text, status, fail_bit, args), time.time() - start, cycles[0] if cycles else "-"


def main():
    parser = argparse.ArgumentParser(description="MBIST fault sweep: one planted fault per simulation")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--timeout", type=float, default=120, help="seconds allowed for one simulation")
    parser.add_argument("--logs", default="build/sim/sweep", help="folder of the run logs")
    parser.add_argument("--runs", help="file of runs as --list prints them, in place of the sweep")
    parser.add_argument("--only", help="regular expression that run names must match")
    parser.add_argument("--list", action="store_true", help="print the runs and stop")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulation command")
    options = parser.parse_args()

    runs = read_runs(options.runs) if options.runs else sweep_runs()
    if options.only:
        runs = [run for run in runs if re.search(options.only, run[0])]
    if options.list:
        print("\n".join(run_line(run) for run in runs))
        return 0
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no simulation command after --")
    if not runs:
        print("no runs")
        return 1
    os.makedirs(options.logs, exist_ok=True)

    # The first run goes alone, so that it fills the compile cache that the
    # others share.
    results = []
    start = time.time()

    def report(result):
        run, problem, seconds, cycles = result
        name, kind, fault, fail_bit, args = run
        expected = "none" if fail_bit is None else str(fail_bit)
        verdict = "PASS" if problem is None else "FAIL"
        results.append(result)
        print(f"{verdict}  {name:30s} {kind:9s} {fault:7s} fail bit {expected:>4s}  "
              f"cycles {cycles:>5s}  {seconds:5.1f} s" + (f"  {problem}" if problem else ""),
              flush=True)

    report(simulate(command, runs[0], options.logs, options.timeout))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = [pool.submit(simulate, command, run, options.logs, options.timeout) for run in runs[1:]]
        for future in concurrent.futures.as_completed(futures):
            report(future.result())

    # Summary by macro kind and fault
    seen = {(run[1], run[2]) for run, *_ in results}
    kinds = [kind for kind in ["none", *KINDS] if any(kind == pair[0] for pair in seen)]
    faults = [fault for fault in ["none", *FAULTS] if any(fault == pair[1] for pair in seen)]
    print()
    print(f"{'kind':10s}" + "".join(f"{fault:>12s}" for fault in faults) + f"{'all':>12s}")
    for kind in kinds + ["all"]:
        cells = []
        for fault in faults + ["all"]:
            chosen = [problem for run, problem, *_ in results
                      if kind in (run[1], "all") and fault in (run[2], "all")]
            passed = chosen.count(None)
            cells.append(f"{passed}/{len(chosen)}" if chosen else "-")
        print(f"{kind:10s}" + "".join(f"{cell:>12s}" for cell in cells))
    failed = [run[0] for run, problem, *_ in results if problem is not None]
    print()
    for name in sorted(failed):
        print(f"failed: {name}")
    print(f"{len(results)} runs in {time.time() - start:.0f} s")
    print(f"sweep: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 0 if results and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
