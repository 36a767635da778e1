#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: writes the testbench case folders
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpe_model import (COLUMNS, LANES, RUNS, WORD_MASK, Beat, LaneConfig, make_table,
                       run_model, check_delivery, configs_to_bytes, configs_from_bytes,
                       write_hex, read_hex, compare_streams, EgressBeat,
                       BEAT_DIGITS, EXPECT_DIGITS, CONFIG_DIGITS, META_DIGITS,
                       STATUS_DIGITS, META_WORDS, ST_BAD_LANE, ST_MISMATCH, ST_OVERFLOW)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MAX_LENGTH = 0xFFFF
PADDING_VALUE = 0xDEADBEEF


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def parity_rule(index):
    # filter set for an even count of in-range columns, branch = {in_3, in_2}
    return (bin(index).count("1") + 1) & 1, index >> 2


def wide_config(lane):
    lo = [0x100 * (4 * lane + c + 1) for c in range(COLUMNS)]
    hi = [0x7FFF0000 - 0x1000 * (4 * lane + c) for c in range(COLUMNS)]
    return LaneConfig(lo, hi, make_table(parity_rule))


def random_config(rng):
    lo = []
    hi = []
    for _ in range(COLUMNS):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        if rng.random() < 0.1:
            a, b = max(a, b), min(a, b)
        else:
            a, b = min(a, b), max(a, b)
        lo.append(a)
        hi.append(b)
    return LaneConfig(lo, hi, rng.getrandbits(48))


def value_in(config, column, rng):
    return rng.randint(config.lo[column], config.hi[column])


def value_out(config, column, rng):
    lo = config.lo[column]
    hi = config.hi[column]
    choices = []
    if lo > 0:
        choices.append((0, lo - 1))
    if hi < WORD_MASK:
        choices.append((hi + 1, WORD_MASK))
    low, high = rng.choice(choices)
    return rng.randint(low, high)


def edge_value(config, column, rng):
    lo = config.lo[column]
    hi = config.hi[column]
    pool = [lo - 1, lo, lo + 1, hi - 1, hi, hi + 1, 0, WORD_MASK, rng.getrandbits(32)]
    return rng.choice([value for value in pool if 0 <= value <= WORD_MASK])


# ----------------------------------------------------------------------------
# Column run builders
# ----------------------------------------------------------------------------

def script_columns(config, script, rng):
    # script: (length, in_bits, new_mask) per segment; a column starts a new run
    # where its bit of new_mask is set and follows in_bits for its value
    columns = [[] for _ in range(COLUMNS)]
    previous = None
    for index, (length, in_bits, new_mask) in enumerate(script):
        if index == 0:
            new_mask = (1 << COLUMNS) - 1
        else:
            assert new_mask, "segment without a boundary"
            assert (in_bits ^ previous) & ~new_mask == 0, "in-range change without a new run"
        for c in range(COLUMNS):
            if new_mask >> c & 1:
                pick = value_in if in_bits >> c & 1 else value_out
                columns[c].append([pick(config, c, rng), length])
            else:
                columns[c][-1][1] += length
        previous = in_bits
    for runs in columns:
        assert all(length <= MAX_LENGTH for _, length in runs)
    return [[tuple(run) for run in runs] for runs in columns]


def staggered_script(segments, rng, flip=True, start_bits=0xF, longest=6):
    # one column starts a new run per segment, in turn
    script = []
    bits = start_bits
    for index in range(segments):
        column = index % COLUMNS
        if index and flip:
            bits ^= 1 << column
        script.append((rng.randint(1, longest), bits, 1 << column))
    return script


def burst_script(segments):
    # Runs that end in segment i start anew in segment i + 1
    ends = (0b0001, 0b0001, 0b0101, 0b0010, 0b0010, 0b1010)
    return [(1, 0xF, 0xF if index == 0 else ends[(index - 1) % len(ends)]) for index in range(segments)]


def split_total(total, parts, rng, longest=MAX_LENGTH):
    if total == 0:
        return []
    parts = max(1, min(parts, total))
    cuts = sorted(rng.sample(range(1, total), parts - 1)) if parts > 1 else []
    lengths = [b - a for a, b in zip([0] + cuts, cuts + [total])]
    result = []
    for length in lengths:
        while length > longest:
            result.append(longest)
            length -= longest
        result.append(length)
    return result


def pack_column(runs, rng=None, padding=0.0, last_runs=None):
    # Returns beat slot lists; only the last one carries tlast
    slots = []
    for run in runs:
        if rng is not None and rng.random() < padding:
            slots.append((PADDING_VALUE, 0))
        slots.append(run)

    # The tlast beat takes the last runs; padding taken with them is dropped
    tail = []
    if last_runs is not None:
        while slots and len(tail) < last_runs:
            run = slots.pop()
            if run[1]:
                tail.insert(0, run)
    beats = [slots[i:i + RUNS] for i in range(0, len(slots), RUNS)]
    if last_runs is not None or not beats:
        beats.append(tail)

    result = []
    for beat in beats:
        beat = list(beat)
        while len(beat) < RUNS:
            where = rng.randint(0, len(beat)) if rng is not None else len(beat)
            beat.insert(where, (PADDING_VALUE, 0))
        result.append(beat)
    return result


def make_batch(lane, columns, ports, rng=None, padding=0.0, last_runs=None):
    batch = []
    for c in range(COLUMNS):
        wanted = last_runs[c] if isinstance(last_runs, list) else last_runs
        slot_lists = pack_column(columns[c], rng, padding, wanted)
        beats = [Beat(lane, c, slots, last=False, port=ports[c]) for slots in slot_lists]
        beats[-1].last = True
        batch.append(beats)
    return batch


def lane_ports(lane):
    return [(lane + c) % 2 for c in range(COLUMNS)]


def random_ports(rng):
    return [rng.randint(0, 1) for _ in range(COLUMNS)]


# ----------------------------------------------------------------------------
# Schedulers
# ----------------------------------------------------------------------------

def schedule(lane_batches, rng=None):
    # lane_batches: {lane: [batch, ...]}, batch = four column beat lists.
    # Lanes take turns (random pick with rng); a lane sends from a column that
    # has delivered the fewest rows among its open columns, which keeps the
    # row-order rule and starts a batch only after every tlast of the last one.
    state = {}
    for lane, batches in lane_batches.items():
        if batches:
            state[lane] = {"batch": 0, "next": [0] * COLUMNS, "rows": [0] * COLUMNS}
    order = []
    turn = 0
    last_port = 1

    while state:
        lanes = sorted(state)
        if rng is not None:
            lane = rng.choice(lanes)
        else:
            lane = next((l for l in lanes if l >= turn), lanes[0])
            turn = lane + 1
        lane_state = state[lane]
        batch = lane_batches[lane][lane_state["batch"]]

        open_columns = [c for c in range(COLUMNS) if lane_state["next"][c] < len(batch[c])]
        lowest = min(lane_state["rows"][c] for c in open_columns)
        candidates = [c for c in open_columns if lane_state["rows"][c] == lowest]
        if rng is not None:
            column = rng.choice(candidates)
        else:
            other_port = [c for c in candidates if batch[c][0].port != last_port]
            column = (other_port or candidates)[0]

        beat = batch[column][lane_state["next"][column]]
        order.append(beat)
        last_port = beat.port
        lane_state["next"][column] += 1
        lane_state["rows"][column] += beat.rows()

        if all(lane_state["next"][c] == len(batch[c]) for c in range(COLUMNS)):
            lane_state["batch"] += 1
            lane_state["next"] = [0] * COLUMNS
            lane_state["rows"] = [0] * COLUMNS
            if lane_state["batch"] == len(lane_batches[lane]):
                del state[lane]
    return order


def interleaved_order(lane_batches):
    # beat i goes to lane i mod 6 and column (i div 6) mod 4
    order = []
    position = {lane: [0] * COLUMNS for lane in lane_batches}
    index = 0
    while True:
        lane = index % LANES
        column = (index // LANES) % COLUMNS
        beats = lane_batches[lane][0][column]
        if position[lane][column] >= len(beats):
            break
        order.append(beats[position[lane][column]])
        position[lane][column] += 1
        index += 1
    assert all(position[l][c] == len(lane_batches[l][0][c]) for l in lane_batches for c in range(COLUMNS))
    return order


def start_phase(beats):
    if beats:
        beats[0].pause = True
    return beats


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------

def random_batch(lane, config, rng, total=None, runs_per_column=None, last_runs=None, padding=0.15):
    if total is None:
        shape = rng.random()
        if shape < 0.05:
            total = 0
        elif shape < 0.6:
            total = rng.randint(1, 60)
        elif shape < 0.9:
            total = rng.randint(60, 3000)
        else:
            total = rng.randint(70000, 400000)
    columns = []
    for c in range(COLUMNS):
        parts = runs_per_column if runs_per_column is not None else rng.randint(1, 24)
        lengths = split_total(total, parts, rng)
        columns.append([(edge_value(config, c, rng), length) for length in lengths])
    if last_runs is None:
        last_runs = [rng.randint(0, RUNS) for _ in range(COLUMNS)]
    return make_batch(lane, columns, random_ports(rng), rng, padding, last_runs)


def random_traffic(configs, rng, batches_low, batches_high):
    lane_batches = {}
    for lane in range(LANES):
        count = rng.randint(batches_low, batches_high)
        lane_batches[lane] = [random_batch(lane, configs[lane], rng) for _ in range(count)]
    beats = schedule(lane_batches, rng)
    for beat in beats:
        if rng.random() < 0.01:
            beat.pause = True
    return beats


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    configs = [wide_config(lane) for lane in range(LANES)]

    # Phase A: 60 beats per column, five aligned runs per beat
    phase_a = {}
    for lane in range(LANES):
        script = [(rng.randint(1, 40), 0xF, 0xF) for _ in range(60 * RUNS)]
        columns = script_columns(configs[lane], script, rng)
        phase_a[lane] = [make_batch(lane, columns, [lane % 2] * COLUMNS)]
    beats = interleaved_order(phase_a)

    # Phase B: every segment pops one column, all values in range
    phase_b = {}
    for lane in range(LANES):
        script = staggered_script(6000, rng, flip=False, longest=1)
        columns = script_columns(configs[lane], script, rng)
        phase_b[lane] = [make_batch(lane, columns, lane_ports(lane))]
    beats += start_phase(schedule(phase_b))

    # Phase C: filter alternates every segment on every lane
    phase_c = {}
    for lane in range(LANES):
        script = staggered_script(800, rng, longest=4)
        columns = script_columns(configs[lane], script, rng)
        phase_c[lane] = [make_batch(lane, columns, lane_ports(lane))]
    beats += start_phase(schedule(phase_c))

    # Phase D: columns 0 and 1 end runs in bursts of three segments, each in
    # half of the segments, all values in range
    phase_d = {}
    for lane in range(LANES):
        columns = script_columns(configs[lane], burst_script(2400), rng)
        phase_d[lane] = [make_batch(lane, columns, lane_ports(lane))]
    beats += start_phase(schedule(phase_d))
    return configs, beats, {}


def case_random(seed):
    rng = random.Random(seed)
    configs = [random_config(rng) for _ in range(LANES)]
    return configs, random_traffic(configs, rng, 6, 12), {}


def case_batches():
    rng = random.Random(301)
    configs = [random_config(rng) for _ in range(LANES)]
    configs[3] = wide_config(3)
    lanes = {}

    # Lane 0: dense batches that leave a backlog, then a first run longer than
    # the batch before it, then a batch followed by idle
    batches = []
    for _ in range(6):
        total = rng.randint(40, 120)
        columns = [[(edge_value(configs[0], c, rng), length)
                    for length in split_total(total, rng.randint(25, 40), rng, longest=4)]
                   for c in range(COLUMNS)]
        batches.append(make_batch(0, columns, lane_ports(0), rng, 0.1))
    columns = [[(edge_value(configs[0], c, rng), 2001), (edge_value(configs[0], c, rng), 99)]
               if c == 0 else
               [(edge_value(configs[0], c, rng), length) for length in split_total(2100, 12, rng)]
               for c in range(COLUMNS)]
    batches.append(make_batch(0, columns, lane_ports(0)))
    lanes[0] = batches

    # Lane 1: tlast beats with 0 to 5 valid runs
    lanes[1] = []
    for valid in range(RUNS + 1):
        columns = [[(edge_value(configs[1], c, rng), length)
                    for length in split_total(300, rng.randint(8, 14), rng)]
                   for c in range(COLUMNS)]
        lanes[1].append(make_batch(1, columns, lane_ports(1), rng, 0.1, last_runs=valid))

    # Lane 2: all-padding batches (one and two beats a column), a column with
    # no rows (a mismatch), then good batches
    padding_beat = [(PADDING_VALUE, 0)] * RUNS
    lanes[2] = [
        make_batch(2, [[], [], [], []], lane_ports(2), rng),
        random_batch(2, configs[2], rng, total=50),
        make_batch(2, [padding_beat] * COLUMNS, lane_ports(2), rng, last_runs=0),
    ]
    columns = [[(edge_value(configs[2], c, rng), length) for length in split_total(40, 6, rng)]
               if c != 3 else [] for c in range(COLUMNS)]
    lanes[2].append(make_batch(2, columns, lane_ports(2), rng))
    lanes[2] += [random_batch(2, configs[2], rng, total=80) for _ in range(2)]

    # Lane 3: last records fill a beat exactly (8 output runs, 4 ranges),
    # then one output run and one range, then 4 output runs and 2 ranges
    lanes[3] = []
    for segments in (8, 1, 4):
        script = staggered_script(segments, rng)
        columns = script_columns(configs[3], script, rng)
        lanes[3].append(make_batch(3, columns, lane_ports(3)))

    # Lane 4: short random batches
    lanes[4] = [random_batch(4, configs[4], rng, total=rng.randint(1, 200)) for _ in range(4)]

    # Lane 5: one-beat batches back to back
    lanes[5] = []
    for _ in range(20):
        total = rng.randint(1, 30)
        columns = [[(edge_value(configs[5], c, rng), length) for length in split_total(total, rng.randint(1, 5), rng)]
                   for c in range(COLUMNS)]
        lanes[5].append(make_batch(5, columns, lane_ports(5), rng))

    beats = schedule(lanes)

    # Lane 0 and lane 4: a final batch after idle
    tail = {0: [random_batch(0, configs[0], rng, total=500)],
            4: [random_batch(4, configs[4], rng, total=64)]}
    beats += start_phase(schedule(tail))
    return configs, beats, {"mismatch": [2]}


def case_errors():
    rng = random.Random(401)
    configs = [random_config(rng) for _ in range(LANES)]
    lanes = {lane: [] for lane in range(LANES)}

    # Lane 0: column 2 carries ten rows more
    columns = [[(edge_value(configs[0], c, rng), length)
                for length in split_total(100 + (10 if c == 2 else 0), 7, rng)] for c in range(COLUMNS)]
    lanes[0].append(make_batch(0, columns, lane_ports(0), rng, 0.1))

    # Lane 1: column 0 ends early while the others hold many entries
    columns = [[(edge_value(configs[1], c, rng), length)
                for length in (split_total(20, 3, rng) if c == 0 else split_total(400, 60, rng, longest=10))]
               for c in range(COLUMNS)]
    lanes[1].append(make_batch(1, columns, lane_ports(1)))

    # Lane 4: every total differs, the smallest ends inside the others' runs
    columns = [[(edge_value(configs[4], c, rng), length) for length in split_total(total, 5, rng)]
               for c, total in enumerate((77, 91, 64, 120))]
    lanes[4].append(make_batch(4, columns, lane_ports(4)))

    for lane in range(LANES):
        lanes[lane] += [random_batch(lane, configs[lane], rng, total=rng.randint(1, 400)) for _ in range(3)]
    beats = schedule(lanes)

    # Beats for lanes 6 and 7, one a tlast beat, spread through the traffic
    for position, lane_id, last in ((5, 6, False), (40, 7, True), (120, 6, True), (len(beats) - 3, 7, False)):
        runs = [(rng.getrandbits(32), rng.randint(0, 50)) for _ in range(RUNS)]
        beats.insert(position, Beat(lane_id, rng.randint(0, 3), runs, last=last, port=rng.randint(0, 1)))
    return configs, beats, {"bad_lane": True, "mismatch": [0, 1, 4]}


def case_overflow():
    rng = random.Random(501)
    configs = [random_config(rng) for _ in range(LANES)]
    lanes = {lane: [] for lane in range(LANES)}

    # 65,538 runs of 65,535 rows on column 0, then seven short runs that are
    # dropped, two in the clipped run's beat; the others end at 65,535 rows
    columns = [[(rng.getrandbits(32), MAX_LENGTH) for _ in range(65538)] + [(0x0BADF00D, 3)] * 7]
    columns += [[(rng.getrandbits(32), MAX_LENGTH)] for _ in range(COLUMNS - 1)]
    lanes[0].append(make_batch(0, columns, [0, 1, 1, 1]))

    for lane in range(LANES):
        lanes[lane] += [random_batch(lane, configs[lane], rng, total=rng.randint(1, 300)) for _ in range(2)]
    beats = schedule(lanes)

    # Lane 0's next batch waits for the egress to drain, so that no beat
    # stands behind the last dropped runs of column 0
    closed = 0
    for beat in beats:
        if beat.lane == 0 and closed == COLUMNS:
            beat.pause = True
            break
        if beat.lane == 0 and beat.last:
            closed += 1
    return configs, beats, {"mismatch": [0], "overflow": [0]}


def case_hot_column():
    rng = random.Random(601)
    configs = [wide_config(lane) for lane in range(LANES)]
    lanes = {}
    for lane in range(LANES):
        rows = 1200
        columns = [[(value_in(configs[lane], 0, rng), 1) for _ in range(rows)]]
        columns += [[(value_in(configs[lane], c, rng), 8) for _ in range(rows // 8)] for c in range(1, COLUMNS)]
        lanes[lane] = [make_batch(lane, columns, lane_ports(lane))]
    return configs, schedule(lanes), {}


def case_egress():
    rng = random.Random(701)
    configs = [wide_config(lane) for lane in range(LANES)]

    def scripted(lane_scripts):
        lanes = {}
        for lane, script in lane_scripts.items():
            columns = script_columns(configs[lane], script, rng)
            lanes[lane] = [make_batch(lane, columns, lane_ports(lane))]
        return schedule(lanes)

    # Three lanes with the filter alternating every segment
    beats = scripted({lane: staggered_script(600, rng) for lane in (0, 2, 4)})

    # Every lane with output runs only. Two columns flip per segment, so the
    # filter stays 0 while the branch changes, and each column takes part in
    # half of the segments.
    pairs = (0b0101, 0b1010, 0b1001, 0b0110)
    one_kind = {}
    for lane in range(LANES):
        bits = 0b0100
        script = [(rng.randint(1, 3), bits, 0)]
        for index in range(1, 240):
            bits ^= pairs[(index - 1) % len(pairs)]
            script.append((rng.randint(1, 3), bits, pairs[(index - 1) % len(pairs)]))
        one_kind[lane] = script
    beats += start_phase(scripted(one_kind))

    # Lane 5 alone
    beats += start_phase(scripted({5: staggered_script(300, rng)}))

    # Three ranges, then 300 segments of filter 1 with alternating branch
    script = [(rng.randint(1, 3), 0b1111 if i % 2 == 0 else 0b1110, 0b0001) for i in range(6)]
    script += [(rng.randint(1, 3), 0b1111 if i % 2 == 0 else 0b1010, 0b0101 if i else 0b0001) for i in range(300)]
    beats += start_phase(scripted({3: script}))
    return configs, beats, {}


def case_update():
    rng = random.Random(801)
    configs = [random_config(rng) for _ in range(LANES)]

    # Configuration B inverts every filter bit and turns the branch
    def turned(index, table):
        entry = table >> (3 * index) & 7
        return (entry & 1) ^ 1, (entry >> 1) + 1

    configs_b = [LaneConfig(list(config.lo), list(config.hi),
                            make_table(lambda index, table=config.table: turned(index, table)))
                 for config in configs]

    lanes = {}
    for lane in range(LANES):
        lanes[lane] = []
        runs_left = 480
        first = True
        while runs_left > 0:
            # Lanes start with batches of different sizes so that boundaries are staggered
            runs = 12 + 7 * lane if first else rng.randint(20, 60)
            first = False
            lanes[lane].append(random_batch(lane, configs[lane], rng, total=rng.randint(runs * 4, runs * 40),
                                            runs_per_column=runs, padding=0.05))
            runs_left -= runs
    return configs, schedule(lanes), {}, configs_b


def case_marks():
    rng = random.Random(1001)
    configs = [wide_config(lane) for lane in range(LANES)]
    lanes = {}
    for lane in range(LANES):
        # One output run per segment, so that the short batches after it
        # meet the record count past 256
        script = staggered_script(270 + 10 * lane, rng)
        lanes[lane] = [make_batch(lane, script_columns(configs[lane], script, rng), lane_ports(lane))]
        lanes[lane] += short_batches(lane, configs[lane], 30, 6, rng)
    beats = schedule(lanes)

    # Each lane alone in turn, so that it takes every egress credit and holds
    # several batch ends while m_tready is low
    for lane in range(LANES):
        beats += start_phase(schedule({lane: short_batches(lane, configs[lane], 150, 3, rng)}))
    return configs, beats, {}


def short_batches(lane, config, count, longest, rng):
    # Zero-row batches among short ones, often two in a row
    batches = []
    for _ in range(count):
        if rng.random() < 0.45:
            batches.append(make_batch(lane, [[], [], [], []], random_ports(rng), rng))
        else:
            script = staggered_script(rng.randint(1, longest), rng)
            batches.append(make_batch(lane, script_columns(config, script, rng), random_ports(rng), rng, 0.1))
    return batches


def case_small(seed):
    rng = random.Random(seed)
    configs = [random_config(rng) for _ in range(LANES)]
    lanes = {lane: [random_batch(lane, configs[lane], rng, total=rng.randint(1, 120),
                                 runs_per_column=rng.randint(2, 12)) for _ in range(3)]
             for lane in range(LANES)}
    return configs, schedule(lanes), {}


CASE_LIST = [
    ("workload",   case_workload),
    ("random_1",   lambda: case_random(201)),
    ("random_2",   lambda: case_random(202)),
    ("batches",    case_batches),
    ("errors",     case_errors),
    ("overflow",   case_overflow),
    ("hot_column", case_hot_column),
    ("egress",     case_egress),
    ("update",     case_update),
    ("resets",     lambda: case_small(901)),
    ("ring",       lambda: case_small(902)),
    ("marks",      case_marks),
]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def expected_errors(errors):
    bits = int(errors.get("bad_lane", False)) << ST_BAD_LANE
    for lane in errors.get("mismatch", []):
        bits |= 1 << (ST_MISMATCH + lane)
    for lane in errors.get("overflow", []):
        bits |= 1 << (ST_OVERFLOW + lane)
    return bits


def write_case(name, configs, beats, errors, configs_b=None):
    check_delivery(beats)
    result = run_model(beats, configs)
    assert result.status.error_bits() == expected_errors(errors), f"{name}: error bits differ from the plan"
    assert all(result.status.idle), f"{name}: a lane ends with an open batch"
    result_b = run_model(beats, configs_b) if configs_b else None

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for stale in ("config_b.hex", "expect_b.hex"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    batches = max(len(lane) for lane in result.batches)
    meta = [len(beats), len(result.beats), len(result_b.beats) if result_b else 0,
            result.segments(), result.runs(), batches]
    meta += [0] * (META_WORDS - len(meta))

    write_hex(os.path.join(folder, "config.hex"), configs_to_bytes(configs), CONFIG_DIGITS)
    write_hex(os.path.join(folder, "beats.hex"), [beat.to_word() for beat in beats], BEAT_DIGITS)
    write_hex(os.path.join(folder, "expect.hex"), [beat.to_word() for beat in result.beats], EXPECT_DIGITS)
    write_hex(os.path.join(folder, "meta.hex"), meta, META_DIGITS)
    write_hex(os.path.join(folder, "status.hex"), [result.status.error_bits()], STATUS_DIGITS)
    if result_b:
        write_hex(os.path.join(folder, "config_b.hex"), configs_to_bytes(configs_b), CONFIG_DIGITS)
        write_hex(os.path.join(folder, "expect_b.hex"), [beat.to_word() for beat in result_b.beats],
                  EXPECT_DIGITS)
        check_update_pair(name, result, result_b)

    reread_case(folder, result, result_b)
    return meta, result


def check_update_pair(name, result, result_b):
    # Every batch must tell the two configurations apart
    for lane in range(LANES):
        for batch in range(len(result.batches[lane])):
            a = [beat for beat in result.beats if beat.lane == lane and beat.batch == batch]
            b = [beat for beat in result_b.beats if beat.lane == lane and beat.batch == batch]
            assert a != b, f"{name}: lane {lane} batch {batch} is the same under both configurations"


def reread_case(folder, result, result_b):
    beats = [Beat.from_word(word) for word in read_hex(os.path.join(folder, "beats.hex"))]
    configs = configs_from_bytes(read_hex(os.path.join(folder, "config.hex")))
    expected = [EgressBeat.from_word(word) for word in read_hex(os.path.join(folder, "expect.hex"))]
    compare_streams(expected, run_model(beats, configs).beats)
    compare_streams(expected, result.beats)
    if result_b:
        configs_b = configs_from_bytes(read_hex(os.path.join(folder, "config_b.hex")))
        expected_b = [EgressBeat.from_word(word) for word in read_hex(os.path.join(folder, "expect_b.hex"))]
        compare_streams(expected_b, run_model(beats, configs_b).beats)


README = """\
Test cases
==========

Every file in the case folders is generated by the reference model and must
not be edited. The folder ``faults`` holds the deliberate test bugs of the
sign-off run, written by hand and listed in its own README. Regenerate the
cases and this file from the repository root with the command below. The
generator uses fixed seeds, so the output is the same on every run.

.. code-block:: sh

   python3 model/gen_cases.py

1. Files
--------

Each case has its own folder. All files are read with ``$readmemh`` and hold
one hexadecimal word per line. The files of a case are listed below.

=============  ==========  =====================================================
File           Word bits   Content
=============  ==========  =====================================================
config.hex     8           38 configuration bytes per lane, lane 0 first
config_b.hex   8           second configuration (update case only)
beats.hex      256         ingress beats in the order the data mover sends them
expect.hex     272         expected egress beats computed with config.hex
expect_b.hex   272         expected egress beats computed with config_b.hex
meta.hex       32          beat, record and batch counts
status.hex     80          expected sticky error bits (snapshot bits 64 to 46)
=============  ==========  =====================================================

Bits 255 to 248 of a beat are zero, bit 247 asks for idle cycles before the
beat, bit 246 is the port, bit 245 is ``tlast``, bits 244 to 240 are ``tdest``
and bits 239 to 0 are ``tdata``. A beat is sent no earlier than the beats listed
before it, and the first beat of a lane's next batch goes in a later cycle than
the ``tlast`` beats of the batch before. Sent in that order, with rows counted
from the beats of earlier cycles, the file keeps the delivery rules of the
Interface specification, section 3.4. Two beats go out in one cycle only where
the second is legal without the first.

Bits 271 to 264 of an expected beat hold the batch number within its lane, bit
263 the kind, bits 262 to 260 the lane, bit 259 ``tlast``, bits 258 to 256 the
record count and bits 255 to 0 ``m_tdata`` with unused records zero. The file
lists beats by batch, lane and kind, but only the order within one lane and kind
is defined.

The meta words are, in order: ingress beats, expected beats, expected beats in
``expect_b.hex``, segments, non-padding runs addressed to existing lanes and the
largest batch count of any lane. Words 6 and 7 are zero.

2. Cases
--------

The cases and their sizes are listed below.

{table}

In the workload case the pause flag marks the first beat of the merge, egress
and burst phases. The phases run on one configuration. The ingress phase sends
beat i to lane i mod 6 and column (i div 6) mod 4, five aligned runs per beat. The
merge phase staggers run ends so that each segment pops one column. The egress
phase flips one column in or out of range per segment, which alternates the
filter bit on every lane. The burst phase ends runs of column 0 in three segments
in a row and of column 1 in the next three, so that each column takes part in
half of the segments.

The marks case sends each lane one batch of 270 to 320 segments, each its own
output run, then 30 batches that are either zero-row or of one to six segments.
Six more phases follow, each with one lane alone and 150 such batches of one to
three segments.

In the egress case the pause flag separates four phases: lanes 0, 2 and 4 with
the filter alternating every segment, every lane with output runs only, lane 5
alone, and lane 3 holding three selection ranges while 300 segments of filter 1
with alternating branch follow.

The update case is sent with ``config.hex`` loaded and ``config_b.hex`` shifted
into the ring. Each batch matches one of the two expected files entirely, and
every batch differs between them.
"""


def readme_table(rows):
    header = ("Case", "Beats", "Expected", "Segments", "Errors")
    lines = [header] + rows
    widths = [max(len(str(line[i])) for line in lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    for line in rows:
        text.append("  ".join(str(v).ljust(w) for v, w in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def error_text(errors):
    parts = []
    if errors.get("bad_lane"):
        parts.append("bad lane")
    for key in ("mismatch", "overflow"):
        if errors.get(key):
            parts.append(key + " lane " + ",".join(str(lane) for lane in errors[key]))
    return "; ".join(parts) or "none"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case folders")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    options = parser.parse_args()
    names = options.names or [name for name, _ in CASE_LIST]

    rows = []
    for name, builder in CASE_LIST:
        if name not in names:
            continue
        built = builder()
        configs, beats, errors = built[:3]
        configs_b = built[3] if len(built) > 3 else None
        meta, result = write_case(name, configs, beats, errors, configs_b)
        expect_b = f" (b: {meta[2]})" if configs_b else ""
        print(f"{name:<11} beats {meta[0]:>6}  expected {meta[1]:>5}{expect_b}  segments {meta[3]:>6}  "
              f"runs {meta[4]:>6}  batches/lane {meta[5]:>2}  errors {error_text(errors)}")
        expected = f"{meta[1]} / {meta[2]}" if configs_b else str(meta[1])
        rows.append((name, meta[0], expected, meta[3], error_text(errors)))

    if not options.names:
        with open(os.path.join(CASES, "README.rst"), "w") as handle:
            handle.write(README.format(table=readme_table(rows)))


if __name__ == "__main__":
    main()
