# ----------------------------------------------------------------------------
# rpe_model.py: reference model of the run-length predicate evaluator
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

LANES          = 6
LANE_IDS       = 8
COLUMNS        = 4
RUNS           = 5
RUN_W          = 48
RECORDS        = 4
RECORD_W       = 64
LANE_CFG_BYTES = 38
STATUS_W       = 80

ROW_LIMIT      = (1 << 32) - 1
ROW_CLIPPED    = ROW_LIMIT - 1
WORD_MASK      = (1 << 32) - 1
LENGTH_MASK    = (1 << 16) - 1

KIND_RUN       = 0
KIND_SELECTION = 1

ST_MBIST_DONE  = 38
ST_CONFIGURED  = 39
ST_IDLE        = 40
ST_BAD_LANE    = 46
ST_ORDER       = 47
ST_MISMATCH    = 53
ST_OVERFLOW    = 59

BEAT_DIGITS    = 64
EXPECT_DIGITS  = 68
CONFIG_DIGITS  = 2
META_DIGITS    = 8
STATUS_DIGITS  = 20
META_WORDS     = 8


class DeliveryError(Exception):
    pass


class StreamMismatch(Exception):
    pass


# ----------------------------------------------------------------------------
# Ingress beat
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    lane:   int
    column: int
    runs:   list
    last:   bool = False
    port:   int = 0
    pause:  bool = False

    def rows(self):
        return sum(length for _, length in self.runs)

    def valid_runs(self):
        return sum(1 for _, length in self.runs if length)

    def tdata(self):
        data = 0
        for slot, (value, length) in enumerate(self.runs):
            data |= ((value & WORD_MASK) << 16 | (length & LENGTH_MASK)) << (RUN_W * slot)
        return data

    def to_word(self):
        word = self.tdata()
        word |= (self.lane << 2 | self.column) << 240
        word |= int(self.last) << 245
        word |= self.port << 246
        word |= int(self.pause) << 247
        return word

    @classmethod
    def from_word(cls, word):
        runs = []
        for slot in range(RUNS):
            run = (word >> (RUN_W * slot)) & ((1 << RUN_W) - 1)
            runs.append((run >> 16, run & LENGTH_MASK))
        dest = (word >> 240) & 0x1F
        return cls(lane=dest >> 2, column=dest & 3, runs=runs,
                   last=bool(word >> 245 & 1), port=word >> 246 & 1,
                   pause=bool(word >> 247 & 1))


# ----------------------------------------------------------------------------
# Lane configuration
# ----------------------------------------------------------------------------

@dataclass
class LaneConfig:
    lo:    list
    hi:    list
    table: int

    def inside(self, values):
        index = 0
        for column, value in enumerate(values):
            if self.lo[column] <= value <= self.hi[column]:
                index |= 1 << column
        return index

    def outcome(self, values):
        entry = (self.table >> (3 * self.inside(values))) & 7
        return entry & 1, entry >> 1

    def to_bytes(self):
        data = bytearray()
        for column in range(COLUMNS):
            data += self.lo[column].to_bytes(4, "little")
            data += self.hi[column].to_bytes(4, "little")
        data += self.table.to_bytes(6, "little")
        return bytes(data)

    @classmethod
    def from_bytes(cls, data):
        lo = [int.from_bytes(data[8 * c:8 * c + 4], "little") for c in range(COLUMNS)]
        hi = [int.from_bytes(data[8 * c + 4:8 * c + 8], "little") for c in range(COLUMNS)]
        return cls(lo, hi, int.from_bytes(data[32:38], "little"))


def make_table(rule):
    table = 0
    for index in range(16):
        keep, branch = rule(index)
        table |= (keep & 1 | (branch & 3) << 1) << (3 * index)
    return table


def zero_config():
    return LaneConfig([0] * COLUMNS, [0] * COLUMNS, 0)


# ----------------------------------------------------------------------------
# Column unpacker
# ----------------------------------------------------------------------------

def column_entries(runs):
    # A clipped run that would cover no row (the total already at the limit)
    # is dropped instead of pushed, so no column holds two entries with one end.
    entries = []
    total = 0
    overflow = False
    for value, length in runs:
        if length == 0 or overflow:
            continue
        if total + length > ROW_LIMIT:
            overflow = True
            if total < ROW_LIMIT:
                entries.append((value, ROW_CLIPPED))
            total = ROW_LIMIT
            continue
        total += length
        entries.append((value, total - 1))
    return entries, total, overflow


# ----------------------------------------------------------------------------
# Boundary merge
# ----------------------------------------------------------------------------

@dataclass
class Batch:
    lane:      int
    number:    int
    segments:  list
    totals:    list
    runs:      int
    mismatch:  bool
    overflow:  bool


def merge_batch(columns, lane=0, number=0):
    unpacked = [column_entries(runs) for runs in columns]
    entries = [item[0] for item in unpacked]
    totals = [item[1] for item in unpacked]
    limit = min(totals)

    segments = []
    heads = [0] * COLUMNS
    start = 0
    while start < limit:
        ends = [entries[c][heads[c]][1] for c in range(COLUMNS)]
        values = tuple(entries[c][heads[c]][0] for c in range(COLUMNS))
        end = min(ends)
        segments.append((start, end, values))
        for c in range(COLUMNS):
            if ends[c] == end:
                heads[c] += 1
        start = end + 1

    runs = sum(1 for column in columns for _, length in column if length)
    return Batch(lane, number, segments, totals, runs,
                 mismatch=len(set(totals)) > 1,
                 overflow=any(item[2] for item in unpacked))


# ----------------------------------------------------------------------------
# Predicate and compactor
# ----------------------------------------------------------------------------

def run_record(end, keep, branch):
    return end | keep << 32 | branch << 33


def range_record(start, end):
    return start | end << 32


def compact(segments, config):
    run_records = []
    range_records = []
    last_key = None
    range_start = None
    range_end = None

    for start, end, values in segments:
        key = config.outcome(values)
        if key == last_key:
            run_records[-1] = run_record(end, *key)
        else:
            run_records.append(run_record(end, *key))
        last_key = key

        if key[0]:
            if range_start is None:
                range_start = start
            range_end = end
        elif range_start is not None:
            range_records.append(range_record(range_start, range_end))
            range_start = None

    if range_start is not None:
        range_records.append(range_record(range_start, range_end))
    return run_records, range_records


# ----------------------------------------------------------------------------
# Egress beats
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class EgressBeat:
    lane:    int
    kind:    int
    batch:   int
    records: tuple
    last:    bool

    def tdata(self):
        data = 0
        for slot, record in enumerate(self.records):
            data |= record << (RECORD_W * slot)
        return data

    def to_word(self):
        word = self.tdata()
        word |= len(self.records) << 256
        word |= int(self.last) << 259
        word |= self.lane << 260
        word |= self.kind << 263
        word |= (self.batch & 0xFF) << 264
        return word

    @classmethod
    def from_word(cls, word):
        count = word >> 256 & 7
        records = tuple((word >> (RECORD_W * slot)) & ((1 << RECORD_W) - 1)
                        for slot in range(count))
        return cls(lane=word >> 260 & 7, kind=word >> 263 & 1, batch=word >> 264 & 0xFF,
                   records=records, last=bool(word >> 259 & 1))


def egress_beats(records, lane, kind, batch):
    if not records:
        return [EgressBeat(lane, kind, batch, (), True)]
    beats = []
    for first in range(0, len(records), RECORDS):
        group = tuple(records[first:first + RECORDS])
        beats.append(EgressBeat(lane, kind, batch, group, first + RECORDS >= len(records)))
    return beats


# ----------------------------------------------------------------------------
# Batch split of the ingress stream
# ----------------------------------------------------------------------------

@dataclass
class LaneInput:
    closed:  list = field(default_factory=lambda: [[] for _ in range(COLUMNS)])
    current: list = field(default_factory=lambda: [[] for _ in range(COLUMNS)])
    started: list = field(default_factory=lambda: [False] * COLUMNS)

    def batch_count(self):
        return min(len(column) for column in self.closed)

    def idle(self):
        counts = {len(column) for column in self.closed}
        return len(counts) == 1 and not any(self.started)


def split_batches(beats):
    lanes = [LaneInput() for _ in range(LANES)]
    bad_lane = 0
    for beat in beats:
        if beat.lane >= LANES:
            bad_lane += 1
            continue
        lane = lanes[beat.lane]
        lane.current[beat.column].extend(run for run in beat.runs if run[1])
        lane.started[beat.column] = True
        if beat.last:
            lane.closed[beat.column].append(lane.current[beat.column])
            lane.current[beat.column] = []
            lane.started[beat.column] = False
    return lanes, bad_lane


# ----------------------------------------------------------------------------
# Status bits
# ----------------------------------------------------------------------------

@dataclass
class Status:
    bad_lane: bool = False
    order:    list = field(default_factory=lambda: [False] * LANES)
    mismatch: list = field(default_factory=lambda: [False] * LANES)
    overflow: list = field(default_factory=lambda: [False] * LANES)
    idle:     list = field(default_factory=lambda: [True] * LANES)

    def error_bits(self):
        bits = int(self.bad_lane) << ST_BAD_LANE
        for lane in range(LANES):
            bits |= int(self.order[lane]) << (ST_ORDER + lane)
            bits |= int(self.mismatch[lane]) << (ST_MISMATCH + lane)
            bits |= int(self.overflow[lane]) << (ST_OVERFLOW + lane)
        return bits

    def idle_bits(self):
        return sum(int(flag) << (ST_IDLE + lane) for lane, flag in enumerate(self.idle))


# ----------------------------------------------------------------------------
# Whole model
# ----------------------------------------------------------------------------

@dataclass
class Result:
    batches: list
    beats:   list
    status:  Status

    def segments(self):
        return sum(len(batch.segments) for lane in self.batches for batch in lane)

    def runs(self):
        return sum(batch.runs for lane in self.batches for batch in lane)

    def streams(self):
        return group_streams(self.beats)


def run_model(beats, configs, batch_config=None):
    # batch_config(lane, number) may pick another configuration per batch
    lanes, bad_lane = split_batches(beats)
    status = Status(bad_lane=bad_lane > 0)
    results = []
    outputs = []

    for lane_id, lane in enumerate(lanes):
        lane_batches = []
        for number in range(lane.batch_count()):
            columns = [lane.closed[c][number] for c in range(COLUMNS)]
            batch = merge_batch(columns, lane_id, number)
            lane_batches.append(batch)
            status.mismatch[lane_id] |= batch.mismatch
            status.overflow[lane_id] |= batch.overflow

            config = configs[lane_id] if batch_config is None else batch_config(lane_id, number)
            run_records, range_records = compact(batch.segments, config)
            outputs.append((number, lane_id, KIND_RUN,
                            egress_beats(run_records, lane_id, KIND_RUN, number)))
            outputs.append((number, lane_id, KIND_SELECTION,
                            egress_beats(range_records, lane_id, KIND_SELECTION, number)))
        results.append(lane_batches)
        status.idle[lane_id] = lane.idle()

    # File order: batch, then lane, then kind. Only the order within a stream is fixed.
    outputs.sort(key=lambda item: item[:3])
    beats_out = [beat for item in outputs for beat in item[3]]
    return Result(results, beats_out, status)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def group_streams(beats):
    streams = {}
    for beat in beats:
        streams.setdefault((beat.lane, beat.kind), []).append(beat)
    return streams


def compare_streams(expected, observed):
    want = group_streams(expected)
    have = group_streams(observed)
    for key in sorted(set(want) | set(have)):
        lane, kind = key
        want_beats = want.get(key, [])
        have_beats = have.get(key, [])
        for index, (a, b) in enumerate(zip(want_beats, have_beats)):
            if a != b:
                raise StreamMismatch(f"lane {lane} kind {kind} beat {index}: expected {a}, observed {b}")
        if len(want_beats) != len(have_beats):
            raise StreamMismatch(f"lane {lane} kind {kind}: expected {len(want_beats)} beats, "
                                 f"observed {len(have_beats)}")


def check_delivery(beats):
    # Rows count in beat order, so a beat listed earlier counts as delivered.
    state = {}
    for index, beat in enumerate(beats):
        if beat.lane >= LANES:
            continue
        lane = state.setdefault(beat.lane, {"rows": [0] * COLUMNS, "closed": [False] * COLUMNS,
                                            "port": [None] * COLUMNS, "batch": 0})
        where = f"beat {index} (lane {beat.lane} column {beat.column})"

        if lane["closed"][beat.column]:
            if not all(lane["closed"]):
                raise DeliveryError(f"{where}: next batch before every column delivered tlast")
            lane.update(rows=[0] * COLUMNS, closed=[False] * COLUMNS, port=[None] * COLUMNS)
            lane["batch"] += 1

        port = lane["port"][beat.column]
        if port is not None and port != beat.port:
            raise DeliveryError(f"{where}: column changed port within batch {lane['batch']}")
        lane["port"][beat.column] = beat.port

        rows = lane["rows"]
        for other in range(COLUMNS):
            if other != beat.column and not lane["closed"][other] and rows[beat.column] > rows[other]:
                raise DeliveryError(f"{where}: {rows[beat.column]} rows delivered, "
                                    f"column {other} has {rows[other]}")

        rows[beat.column] += beat.rows()
        if beat.last:
            lane["closed"][beat.column] = True


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def configs_to_bytes(configs):
    return [byte for config in configs for byte in config.to_bytes()]


def configs_from_bytes(data):
    return [LaneConfig.from_bytes(bytes(data[LANE_CFG_BYTES * lane:LANE_CFG_BYTES * (lane + 1)]))
            for lane in range(LANES)]
