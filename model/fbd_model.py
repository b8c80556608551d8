import bisect
from dataclasses import dataclass, field

import numpy as np

SPAN = 5
LABELS = 255
SEGMENT_BITS = 178
CONFIG_BITS = 130
STATUS_BITS = 48
COUNTER_MAX = 0xFFFF
AREA_MAX = 4095

# Times are integer picoseconds. Core edge n is at (n + 1) * CORE_PERIOD and ring edge i at
# (i + 1) * RING_PERIOD + RING_OFFSET; inputs change half a period after an edge.
NOMINAL_CORE_PERIOD = 8700
RING_PERIOD = 40000
RING_OFFSET = 3000

# Bounds the interface leaves open. They are wide on purpose, and a case that lands inside
# one of them is rejected rather than given a guessed outcome.
RING_RESET_SETTLE = 500000
ERROR_COUNT_DELAY = 20
LABEL_COUNT_DELAY = 40
JUDGE_PROMISE = 600
PROMISE_RUNS = 64
RECORD_LEAVE = 40
RECORD_QUEUE = 8
MIN_AREA_WINDOW = 8
SET_HOLD = 20
UNCONNECTED_BELOW = 8
FOLD_CYCLES = 8             # scan-idle cycles per fold of a merged label, and per table run of the pixel side
RUN_SPREAD = 16             # cycles between a result beat and the table accesses of its labeling, either way


def crossing_bounds(core, ring):
    # A level that changes just after an edge of one clock is acted on by a register of the other clock
    # at most three of its periods later: a missed first sample, the second stage, the register.
    update = ring + 4 * core                    # dirty to request, request to holding, commit
    transfer = 6 * ring + 7 * core              # commit, request low, acknowledge low, next request
    status = 9 * ring + 6 * core                # one snapshot round trip plus the copy of the next
    request = 3 * core + 3 * ring + transfer + update
    status_start = 2 * status + 16 * core
    return dict(update=update, transfer=transfer, status=status, request=request, status_start=status_start)


def crossing_floor(core, ring):
    # Both synchronizer stages sample a level before a register of the other clock acts on it, so that takes at
    # least two of its periods.
    commit = 3 * core                           # request to holding register, commit
    transfer = 5 * core + 4 * ring              # commit with acknowledge, request low, acknowledge low, next request
    return dict(commit=commit, transfer=transfer)


TRANSFER_FLOOR = False


def set_transfer_floor(enabled):
    """Let a set updated with no transfer open stay certain until the next set can arrive, at the earliest."""
    global TRANSFER_FLOOR
    TRANSFER_FLOOR = enabled


def set_core_period(period):
    """Time the crossings for a core period; the nominal one uses the interface's figures."""
    global CORE_PERIOD, UPDATE_BOUND, TRANSFER_BOUND, STATUS_AGE, REQUEST_BOUND, STATUS_START
    CORE_PERIOD = period
    if period == NOMINAL_CORE_PERIOD:
        UPDATE_BOUND = 100000
        TRANSFER_BOUND = 320000
        STATUS_AGE = 600000
        REQUEST_BOUND = 600000
        STATUS_START = 1000000
    else:
        bounds = crossing_bounds(period, RING_PERIOD)
        UPDATE_BOUND = bounds["update"]
        TRANSFER_BOUND = bounds["transfer"]
        STATUS_AGE = bounds["status"]
        REQUEST_BOUND = bounds["request"]
        STATUS_START = bounds["status_start"]


set_core_period(NOMINAL_CORE_PERIOD)


# LEVELS

@dataclass(frozen=True)
class Level:
    beats: int                  # beats of a full row, two pixels each
    column_bits: int            # minimum and maximum column fields of a record
    row_bits: int               # result row and sequence number fields of a record
    latency: int                # edges from input beat k + SPAN of row r + 1 to result beat k of row r
    judge_bound: int            # cycles after a closing row ends by which its blobs are judged, outside the promise
    promise_rows: int           # result rows above the closing row that the queued-row field reaches under the promise


LEVELS = {
    "fbd": Level(beats=512, column_bits=10, row_bits=16, latency=19, judge_bound=1200, promise_rows=2),
    "fbd_2048": Level(beats=1024, column_bits=11, row_bits=15, latency=19, judge_bound=2400, promise_rows=1),
}


def set_level(name):
    """Row length, record layout and latency of a level."""
    global LEVEL, BEATS, COLUMNS, LATENCY, JUDGE_BOUND, ROW_MASK
    LEVEL = LEVELS[name]
    BEATS = LEVEL.beats
    COLUMNS = 2 * LEVEL.beats
    LATENCY = LEVEL.latency
    JUDGE_BOUND = LEVEL.judge_bound
    ROW_MASK = (1 << LEVEL.row_bits) - 1


set_level("fbd")


def record_fields(area, first, last):
    return min(area, AREA_MAX) | first << 12 | last << (12 + LEVEL.column_bits)


def record_line(record):
    """A line of records.hex: the record's fields, the row bounds in its row and sequence fields, the epoch."""
    row = 12 + 2 * LEVEL.column_bits
    return record.fields | record.row_low << row | record.row_high << (row + LEVEL.row_bits) | record.epoch << 64


class ModelError(Exception):
    pass


def core_time(cycle):
    return (cycle + 1) * CORE_PERIOD


def ring_time(cycle):
    return (cycle + 1) * RING_PERIOD + RING_OFFSET


def core_cycle_at(time):
    # first core edge at or after time
    return max(0, -(-time // CORE_PERIOD) - 1)


def ring_cycle_at(time):
    return max(0, -(-(time - RING_OFFSET) // RING_PERIOD) - 1)


# CONFIGURATION SET

FIELDS = (
    ("delay", 0, 1, False),
    ("shift", 1, 5, True),
    ("c0", 6, 12, True),
    ("c1", 18, 12, True),
    ("a0", 30, 12, True),
    ("a1", 42, 12, True),
    ("a2", 54, 12, True),
    ("b0", 66, 12, True),
    ("b1", 78, 12, True),
    ("b2", 90, 12, True),
    ("zeff_threshold", 102, 8, False),
    ("thickness_threshold", 110, 8, False),
    ("min_area", 118, 12, False),
)


class Config:
    def __init__(self, bits=0):
        if bits < 0 or bits >> CONFIG_BITS:
            raise ModelError("configuration wider than 130 bits")
        self.bits = bits
        for name, low, width, signed in FIELDS:
            value = (bits >> low) & ((1 << width) - 1)
            if signed and value >> (width - 1):
                value -= 1 << width
            setattr(self, name, value)

    @classmethod
    def of(cls, **values):
        bits = 0
        for name, low, width, signed in FIELDS:
            value = values.pop(name, 0)
            lowest = -(1 << (width - 1)) if signed else 0
            highest = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
            if not lowest <= value <= highest:
                raise ModelError(f"{name} = {value} out of range")
            bits |= (value & ((1 << width) - 1)) << low
        if values:
            raise ModelError(f"unknown fields {sorted(values)}")
        return cls(bits)

    def replace(self, **values):
        current = {name: getattr(self, name) for name, _, _, _ in FIELDS}
        current.update(values)
        return Config.of(**current)

    @property
    def limited_shift(self):
        return max(-8, min(8, self.shift))

    def __eq__(self, other):
        return isinstance(other, Config) and other.bits == self.bits

    def __hash__(self):
        return hash(self.bits)

    def __repr__(self):
        text = ", ".join(f"{name}={getattr(self, name)}" for name, _, _, _ in FIELDS)
        return f"Config({text})"


@dataclass(frozen=True)
class Either:
    """A set that is the old or the new one after a ring reset during its transfer."""
    old: Config
    new: Config
    group: int


def resolve(config, choice):
    if isinstance(config, Either):
        return config.old if choice.get(config.group) == "old" else config.new
    return config


# ARITHMETIC

def thickness_codes(low, high, config):
    total = config.c0 * low + config.c1 * high
    return np.clip((total + 512) // 1024, 0, 255)


def zeff_codes(low, high, config):
    numerator = config.a0 * low + config.a1 * high + config.a2
    denominator = config.b0 * low + config.b1 * high + config.b2
    valid = (denominator > 0) & (numerator >= 0)
    divisor = np.where(valid, denominator, 1)
    scaled = 32 * np.where(valid, numerator, 0) + 2 * divisor
    code = np.where(scaled >= 1024 * divisor, 255, (scaled // divisor) // 4)
    return np.where(valid, code, 0)


def thickness_code(low, high, config):
    total = config.c0 * low + config.c1 * high
    return min(255, max(0, (total + 512) // 1024))


def zeff_code(low, high, config):
    numerator = config.a0 * low + config.a1 * high + config.a2
    denominator = config.b0 * low + config.b1 * high + config.b2
    if denominator <= 0 or numerator < 0:
        return 0
    if 32 * numerator + 2 * denominator >= 1024 * denominator:
        return 255
    return ((32 * numerator + 2 * denominator) // denominator) // 4


def coregister(source, shift):
    low = np.zeros(COLUMNS, dtype=np.int64)
    if shift >= 0:
        low[:COLUMNS - shift] = source[shift:]
    else:
        low[-shift:] = source[:COLUMNS + shift]
    return low


def medians(previous, current, following):
    padded = np.zeros((3, COLUMNS + 4), dtype=np.int64)
    padded[0, 2:-2] = previous
    padded[1, 2:-2] = current
    padded[2, 2:-2] = following
    window = np.stack([padded[row, offset:offset + COLUMNS] for row in range(3) for offset in range(5)])
    return np.sort(window, axis=0)[7]


def detect(zeff, median, thickness, config):
    return ((zeff - median) > config.zeff_threshold) & (thickness > config.thickness_threshold)


def split_beat(word):
    return word & 0xFFF, (word >> 12) & 0xFFF


def pack_result(thickness, zeff, flag):
    lane0 = int(thickness[0]) | int(zeff[0]) << 8 | int(flag[0]) << 16
    lane1 = int(thickness[1]) | int(zeff[1]) << 8 | int(flag[1]) << 16
    return lane0 | lane1 << 20


def count_runs(flags):
    flags = np.asarray(flags, dtype=np.int8)
    return int(np.count_nonzero(np.diff(np.concatenate(([0], flags))) == 1))


# RING SEGMENT

@dataclass
class RingWord:
    reset_n: int = 1
    shift: int = 0
    update: int = 0
    capture: int = 0
    serial_in: int = 0
    reset_delay: int = 20      # ns after the previous edge at which ring_rst_n is driven


@dataclass
class RingResult:
    serial_out: list            # per ring cycle: 0, 1 or (capture, status bit)
    updates: list               # (time, Config)
    resets: list                # (assert time, release time)
    captures: list              # (ring cycle, time)
    shadow_changes: list        # (time, Config)


def simulate_ring(words):
    segment = [0] * SEGMENT_BITS
    shadow = Config(0)
    serial_out = []
    updates = []
    resets = []
    captures = []
    shadow_changes = [(0, Config(0))]
    pins = []
    in_reset = True
    for cycle, word in enumerate(words):
        pins.append(word.reset_n)
        if word.reset_n == 0:
            if cycle == 0 or pins[cycle - 1] == 1:
                asserted = 0 if cycle == 0 else ring_time(cycle - 1) + word.reset_delay * 1000
                resets.append([asserted, None])
                shadow_changes.append((asserted, Config(0)))
            segment = [0] * SEGMENT_BITS
            shadow = Config(0)
            in_reset = True
        elif cycle >= 2 and pins[cycle - 1] and pins[cycle - 2]:
            if in_reset:
                resets[-1][1] = ring_time(cycle - 1)
                in_reset = False
            following = segment
            if word.capture:
                status = [(len(captures), position) for position in range(STATUS_BITS)]
                following = [(shadow.bits >> position) & 1 for position in range(CONFIG_BITS)] + status
                captures.append((cycle, ring_time(cycle)))
            elif word.shift:
                following = segment[1:] + [word.serial_in & 1]
            if word.update:
                taken = segment[:CONFIG_BITS]
                if any(isinstance(bit, tuple) for bit in taken):
                    raise ModelError(f"ring cycle {cycle}: update takes captured status bits")
                shadow = Config(sum(bit << position for position, bit in enumerate(taken)))
                updates.append((ring_time(cycle), shadow))
                shadow_changes.append((ring_time(cycle), shadow))
            segment = following
        serial_out.append(segment[0])
    return RingResult(serial_out, updates, [tuple(item) for item in resets], captures, shadow_changes)


# CONFIGURATION TRANSFER

UNCERTAIN = "uncertain"


@dataclass
class Window:
    low: int
    high: int
    order: int
    value: object
    updates: int = 0


class PendingTimeline:
    """Which set is pending in the core at a given time, from the bounds the interface gives."""

    def __init__(self, ring, core_resets):
        self.groups = 0
        changes = ring.shadow_changes
        change_times = [time for time, _ in changes]

        def shadow_at(time):
            return changes[bisect.bisect_right(change_times, time) - 1][1]

        windows = []
        for asserted, released in core_resets:
            windows.append(Window(asserted, asserted, asserted, None))
            if released is not None:
                windows.append(Window(released + RING_PERIOD, released + REQUEST_BOUND, released, shadow_at(released)))
        # A transfer starts no later than its set is pending, and the next may start TRANSFER_BOUND after that.
        # An update made while one may be open is timed as if made when the next may start.
        open_until = -1
        sent = None             # an update made with no transfer open and no reset near, which is sent at once
        for time, value in ring.updates:
            low = time
            if TRANSFER_FLOOR and sent is not None:
                # its request rises one ring cycle after it, and the next set needs a whole transfer after that
                floor = crossing_floor(CORE_PERIOD, RING_PERIOD)
                low = max(time, sent + RING_PERIOD + floor["transfer"] + floor["commit"])
            quiet = time > open_until and not any(
                asserted <= time + 2 * TRANSFER_BOUND + UPDATE_BOUND
                and (released is None or released + REQUEST_BOUND + TRANSFER_BOUND >= time)
                for asserted, released in list(core_resets) + list(ring.resets))
            sent = time if quiet else None
            start = max(time, open_until)
            high = start + UPDATE_BOUND
            open_until = high + TRANSFER_BOUND
            for asserted, released in core_resets:
                if asserted <= high and (released is None or released + REQUEST_BOUND >= time):
                    later = (released if released is not None else 10 ** 15) + REQUEST_BOUND + UPDATE_BOUND
                    high = max(high, later)
                    open_until = max(open_until, later + TRANSFER_BOUND)
            for asserted, released in ring.resets:
                if released is not None and asserted <= time <= released + UPDATE_BOUND + TRANSFER_BOUND:
                    high = max(high, released + UPDATE_BOUND + TRANSFER_BOUND + UPDATE_BOUND)
            windows.append(Window(low, high, time, value, 1))
        windows.sort(key=lambda window: window.low)

        merged = []
        for window in windows:
            if merged and window.low <= merged[-1].high:
                last = merged[-1]
                last.high = max(last.high, window.high)
                last.updates += window.updates
                if window.order >= last.order:
                    last.order = window.order
                    last.value = window.value
            else:
                merged.append(Window(window.low, window.high, window.order, window.value, window.updates))

        # a ring reset inside a window leaves the old set or the new one
        for asserted, released in ring.resets:
            for index, window in enumerate(merged):
                if window.low <= asserted <= window.high and (window.updates or window.value is not None):
                    before = merged[index - 1].value if index else None
                    if window.updates != 1 or not isinstance(before, Config) or not isinstance(window.value, Config):
                        raise ModelError(f"ring reset at {asserted} ps inside a transfer with no whole old set")
                    window.value = Either(before, window.value, self.groups)
                    window.high = max(window.high, asserted + RING_RESET_SETTLE)
                    self.groups += 1
        for first, second in zip(merged, merged[1:]):
            if second.low <= first.high:
                raise ModelError(f"transfer windows at {first.low} and {second.low} ps overlap after a ring reset")
        self.windows = merged
        self.lows = [window.low for window in merged]

    def at(self, time):
        index = bisect.bisect_right(self.lows, time + CORE_PERIOD) - 1
        if index < 0:
            return None
        window = self.windows[index]
        if time - CORE_PERIOD <= window.high:
            return UNCERTAIN
        return window.value


# INPUT UNIT

@dataclass
class CoreWord:
    hi_data: int = 0
    hi_valid: int = 0
    hi_user: int = 0
    lo_data: int = 0
    lo_valid: int = 0
    lo_user: int = 0
    ready: int = 1
    reset_n: int = 1


@dataclass
class Row:
    config: object
    start: int = 0
    cycles: list = field(default_factory=list)
    hi: list = field(default_factory=list)
    lo: list = field(default_factory=list)
    end: int = None             # S(r): first edge at which the row is known to have ended


@dataclass
class Epoch:
    index: int
    first_cycle: int
    release_time: int
    end_cycle: int = None
    rows: list = field(default_factory=list)
    errors: list = field(default_factory=list)     # (cycle, lowest count, highest count)


def core_resets(words):
    resets = []
    previous = 1
    for cycle, word in enumerate(words):
        if word.reset_n == 0 and previous == 1:
            resets.append([0 if cycle == 0 else cycle * CORE_PERIOD + CORE_PERIOD // 2, None])
        if word.reset_n == 1 and previous == 0:
            resets[-1][1] = core_time(cycle + 1)
        previous = word.reset_n
    return [tuple(item) for item in resets]


def simulate_input(words, timeline):
    epochs = []
    epoch = None
    state = "waiting"
    row = None
    for cycle, word in enumerate(words):
        functional = cycle >= 2 and word.reset_n and words[cycle - 1].reset_n and words[cycle - 2].reset_n
        if not functional:
            if epoch is not None and word.reset_n == 0:
                epoch.end_cycle = cycle
                epoch = None
            continue
        if epoch is None:
            epoch = Epoch(len(epochs), cycle, core_time(cycle - 1))
            epochs.append(epoch)
            state = "waiting"
            row = None

        def hand_on(hi, lo):
            nonlocal state
            row.cycles.append(cycle)
            row.hi.append(hi)
            row.lo.append(lo)
            if len(row.cycles) == BEATS:
                row.end = cycle + 1
                state = "end"

        def error(lowest=1, highest=1):
            epoch.errors.append((cycle, lowest, highest))

        beat = word.hi_valid and word.lo_valid
        if word.hi_valid != word.lo_valid:
            error()
        elif beat and word.hi_user != word.lo_user:
            # after a 512th beat the unit may also take this beat as the first one without a row start
            error()
            if state in ("end", "end?"):
                state = "end?"
        elif beat and word.hi_user:
            if state == "row":
                error()
            if row is not None and row.end is None:
                row.end = cycle
            # a new set only at a start 20 edges or more after E(r, 4) of the previous row
            if row is not None and cycle - beat_edge(row, SPAN - 1) < SET_HOLD:
                config = row.config
            else:
                config = timeline.at(core_time(cycle))
                if config is UNCERTAIN:
                    raise ModelError(f"core cycle {cycle}: row start while the pending set is uncertain")
            if config is None:
                state = "waiting"
                continue
            row = Row(config, cycle)
            epoch.rows.append(row)
            state = "row"
            hand_on(word.hi_data, word.lo_data)
        elif beat:
            if state == "row":
                hand_on(word.hi_data, word.lo_data)
            elif state == "end":
                error()
                state = "waiting"
            elif state == "end?":
                error(0, 1)
                state = "waiting"
    return epochs


# PIXEL PIPELINE

def row_pixels(words):
    pixels = np.zeros(COLUMNS, dtype=np.int64)
    for beat, word in enumerate(words):
        pixels[2 * beat], pixels[2 * beat + 1] = split_beat(word)
    return pixels


def beat_edge(row, index):
    """E(r, j): a beat's own edge, then one edge a cycle from S(r) on."""
    if index < len(row.cycles):
        return row.cycles[index]
    if row.end is not None:
        return row.end + index - len(row.cycles)
    return None


@dataclass
class ResultRow:
    number: int
    config: Config
    length: int                 # min(n(r), n(r+1)) beats
    flags: np.ndarray           # zero from column 2 * length on
    cycles: list                # output cycle of each result beat that leaves
    words: list
    codes: tuple = None         # thickness, Zeff and median arrays

    @property
    def complete(self):
        return len(self.cycles) == self.length


def compute_results(epoch, choice, stop_cycle):
    rows = epoch.rows
    lengths = [len(row.cycles) for row in rows]
    his = [row_pixels(row.hi) for row in rows]
    los = [row_pixels(row.lo) for row in rows]
    configs = [resolve(row.config, choice) for row in rows]
    thickness = []
    zeff = []
    columns = np.arange(COLUMNS)
    for index, config in enumerate(configs):
        # columns beyond the source row are zero in row_pixels already, and those past the hi row's end are never read
        inside = columns < 2 * lengths[index]
        if config.delay == 0:
            source = los[index]
        elif index > 0:
            source = np.where(inside, los[index - 1], 0)
        else:
            source = np.zeros(COLUMNS, dtype=np.int64)
        low = coregister(source, config.limited_shift)
        thickness.append(thickness_codes(low, his[index], config))
        zeff.append(np.where(inside, zeff_codes(low, his[index], config), 0))
    limit = stop_cycle if epoch.end_cycle is None else min(stop_cycle, epoch.end_cycle)
    results = []
    for index in range(len(rows) - 1):
        previous = zeff[index - 1] if index > 0 else np.zeros(COLUMNS, dtype=np.int64)
        # every entry at or beyond the end of the newest row counts as zero
        newest = columns < 2 * lengths[index + 1]
        median = medians(np.where(newest, previous, 0), np.where(newest, zeff[index], 0), zeff[index + 1])
        length = min(lengths[index], lengths[index + 1])
        flags = detect(zeff[index], median, thickness[index], configs[index]) & (columns < 2 * length)
        cycles = []
        words = []
        for beat in range(length):
            edge = beat_edge(rows[index + 1], beat + SPAN)
            if edge is None or edge + LATENCY >= limit:
                break
            cycles.append(edge + LATENCY)
            pair = slice(2 * beat, 2 * beat + 2)
            words.append(pack_result(thickness[index][pair], zeff[index][pair], flags[pair]))
        results.append(ResultRow(index, configs[index], length, flags, cycles, words,
                                 (thickness[index], zeff[index], median)))
    return results


# LABELING

@dataclass
class Blob:
    area: int
    first: int
    last: int
    last_row: int


@dataclass
class Closure:
    free_low: int
    free_high: int


@dataclass
class Merged:
    label: int
    free_low: int
    foldable: int               # core cycle of the end of the result row after the merge, None if none follows
    free_high: int = None       # known once its fold is certain or its group is judged
    moves: list = field(default_factory=list)   # core cycles at which its group met another


class FoldBound:
    """When merged labels are given back at the latest.

    A merged label is ready to be folded into its survivor once the result row after its merge has ended. While the
    judging scan is idle, a sweep steps through the survivors one a cycle and folds the ready labels of the one it is
    on, one at a time. The sweep reaches a ready label's survivor within a full round of steps, and within another
    round each time that survivor may have merged into a lower one. Every fold done meanwhile is that of another label
    that was ready and held, so the label is folded once the idle cycles cover those rounds and a fold for each of
    those labels.
    """

    def __init__(self):
        self.busy = []          # (first, last) core cycles in which the scan may be judging
        self.rows = []          # [first, last, runs] core cycles of each result row and its table runs at most
        self.foldable = []      # foldable cycle of every merged label, in order
        self.given_back = []    # free_high of every merged label that has one, sorted

    def add(self, item):
        if item.foldable is not None:
            self.foldable.append(item.foldable)

    def give_back(self, item, free_high):
        """The label is back by free_high, through its fold or with its group."""
        if item.free_high is not None:
            if item.free_high <= free_high:
                return
            del self.given_back[bisect.bisect_left(self.given_back, item.free_high)]
        item.free_high = free_high
        bisect.insort(self.given_back, free_high)

    def idle(self, first, last):
        """Cycles between core cycles first and last in which the scan is idle and the pixel side leaves a fold alone."""
        cycles = 0
        start = first
        for low, high in self.busy + [(last + 1, last + 1)]:
            if high < start:
                continue
            end = min(low - 1, last)
            if end >= start:
                # each table run near a stretch may hold a fold or a step, and the fold that a busy scan cuts is lost
                runs = sum(count for row_first, row_last, count in self.rows
                           if row_first - RUN_SPREAD <= end and row_last + RUN_SPREAD >= start)
                cycles += max(0, end - start + 1 - FOLD_CYCLES * (runs + 1))
            start = max(start, high + 1)
            if start > last:
                break
        return cycles

    def prove(self, items, last):
        """Give each ready label whose fold is certain by core cycle last its free_high."""
        for item in items:
            if item.foldable is None or item.free_high is not None:
                continue
            first = item.foldable + RUN_SPREAD
            if first > last:
                continue
            ahead = (bisect.bisect_right(self.foldable, last) - 1
                     - bisect.bisect_left(self.given_back, core_time(item.foldable)))
            moves = sum(1 for cycle in item.moves if item.foldable - RUN_SPREAD <= cycle <= last + RUN_SPREAD)
            if self.idle(first, last) >= (LABELS + FOLD_CYCLES) * (1 + moves) + FOLD_CYCLES * ahead:
                self.give_back(item, core_time(last))

    def forget(self, cycle):
        """Drop the scan and row history that ends before cycle."""
        self.busy = [window for window in self.busy if window[1] >= cycle]
        self.rows = [row for row in self.rows if row[1] + RUN_SPREAD >= cycle]


def ready_low_prefix(words):
    prefix = [0]
    for word in words:
        prefix.append(prefix[-1] + (0 if word.ready else 1))
    return prefix


def low_cycles(prefix, first, last):
    """Cycles from first up to last (exclusive) with blob_ready low."""
    first = max(0, min(first, len(prefix) - 1))
    last = max(first, min(last, len(prefix) - 1))
    return prefix[last] - prefix[first]


def high_cycles(prefix, first, last):
    first = max(0, min(first, len(prefix) - 1))
    last = max(first, min(last, len(prefix) - 1))
    return last - first - (prefix[last] - prefix[first])


def first_high(prefix, cycle):
    while cycle < len(prefix) - 1 and prefix[cycle + 1] > prefix[cycle]:
        cycle += 1
    return cycle


def label_epoch(epoch, results, ready_prefix):
    """Single-pass 8-connected labeling with the label budget of the interface."""
    parent = {}
    blobs = {}
    open_roots = set()
    closures = []
    records = []
    queued = []                 # (earliest, latest) queueing cycle of each record so far
    queued_lows = []
    live = []                   # records that may still be in the queue
    lost = []
    next_label = 1
    merged_labels = []          # merged labels not yet given back for certain
    folds = FoldBound()

    def find(label):
        while parent[label] != label:
            parent[label] = parent[parent[label]]
            label = parent[label]
        return label

    complete = []
    for result in results:
        if not result.complete:
            break
        complete.append(result)
    short_ends = [result.cycles[-1] for result in complete if result.length < BEATS]

    def gone(record, cycle):
        # it leaves by cycle if blob_ready was high after its queueing for every record that may be ahead of it
        ahead = bisect.bisect_right(queued_lows, record[1])
        return high_cycles(ready_prefix, record[1] + 2, cycle + 1) >= ahead

    def held(time):
        low = (len(open_roots) + sum(1 for item in closures if item.free_low > time)
               + sum(1 for item in merged_labels if item.free_low > time))
        high = (len(open_roots) + sum(1 for item in closures if item.free_high >= time)
                + sum(1 for item in merged_labels if item.free_high is None or item.free_high >= time))
        return low, high

    previous = [0] * COLUMNS
    previous_end = 0
    for position, result in enumerate(complete):
        following = results[position + 1] if position + 1 < len(results) else None
        # a label merged in this row is held through the end of the next, which may never come
        foldable = complete[position + 1].cycles[-1] if position + 1 < len(complete) else None
        merged_low = core_time(foldable) - 2 * CORE_PERIOD if foldable is not None else 10 ** 18
        current = [0] * COLUMNS
        # table runs of the row: one per stretch of labeled pixels and one more per merge, at most
        span = [result.cycles[0], result.cycles[-1], 0]
        folds.rows.append(span)
        # pixels of two result rows are neighbours only at columns inside both rows
        common_end = min(previous_end, 2 * result.length)
        for column in np.flatnonzero(result.flags):
            column = int(column)
            time = core_time(result.cycles[column // 2])
            neighbours = [current[column - 1]] if column > 0 else []
            if column < common_end:
                neighbours += [previous[other] for other in (column - 1, column, column + 1) if 0 <= other < common_end]
            roots = {find(label) for label in neighbours if label}
            if not roots:
                held_low, held_high = held(time)
                if held_high >= LABELS > held_low:
                    # table runs up to RUN_SPREAD cycles later are not known yet
                    folds.prove(merged_labels, core_cycle_at(time) - 1 - RUN_SPREAD)
                    held_low, held_high = held(time)
                if held_high < LABELS:
                    label = next_label
                    next_label += 1
                    parent[label] = label
                    blobs[label] = Blob(1, column, column, result.number)
                    open_roots.add(label)
                    current[column] = label
                    span[2] += 1
                elif held_low >= LABELS:
                    lost.append((time - 2 * CORE_PERIOD, time + LABEL_COUNT_DELAY * CORE_PERIOD))
                else:
                    raise ModelError(f"epoch {epoch.index} row {result.number} column {column}: "
                                     "whether a label is free depends on judging time")
                continue
            root = min(roots)
            blob = blobs[root]
            for other in roots - {root}:
                merged = blobs.pop(other)
                parent[other] = root
                open_roots.discard(other)
                blob.area += merged.area
                blob.first = min(blob.first, merged.first)
                blob.last = max(blob.last, merged.last)
                merged_labels.append(Merged(other, merged_low, foldable))
                folds.add(merged_labels[-1])
                span[2] += 1
            if len(roots) > 1:
                # either survivor may be the lower one in the unit's own numbering
                for item in merged_labels:
                    if item.free_high is None and find(item.label) == root:
                        item.moves.append(result.cycles[column // 2])
            blob.area += 1
            blob.first = min(blob.first, column)
            blob.last = max(blob.last, column)
            blob.last_row = result.number
            if column == 0 or not current[column - 1]:
                span[2] += 1
            current[column] = root

        # closing at the end of the row
        end_cycle = result.cycles[-1]
        free_low = core_time(end_cycle) - 2 * CORE_PERIOD
        closing = [root for root in open_roots if blobs[root].last_row == result.number - 1]

        # judging window: a full queue holds it, a queue that cannot fill does not
        live = [record for record in live if not gone(record, end_cycle)]
        ahead = len(live)
        blockable = ahead + len(closing) > RECORD_QUEUE
        stuck = [record for record in live
                 if record[1] <= end_cycle and low_cycles(ready_prefix, record[0], end_cycle + 1) == end_cycle + 1 - record[0]]
        judge_low = first_high(ready_prefix, end_cycle + 1) if len(stuck) >= RECORD_QUEUE else end_cycle
        # The promise needs the following row, which a later short row would shorten, and a short row after
        # that one could end inside the promise and move the queued-row field up by one more.
        promise_end = end_cycle + JUDGE_PROMISE
        after = results[position + 2] if position + 2 < len(results) else None
        promised = (following is not None and result.length == BEATS and following.length == BEATS
                    and count_runs(following.flags) <= PROMISE_RUNS
                    and low_cycles(ready_prefix, end_cycle - 2, promise_end + 1) == 0
                    and (after is None or not after.complete or after.cycles[-1] > promise_end))
        if promised:
            judge_high = promise_end
        else:
            # short result rows leave the scan few free cycles, so each one restarts the bound
            judge_high = end_cycle + JUDGE_BOUND
            for _ in range(200):
                latest = bisect.bisect_right(short_ends, judge_high) - 1
                base = max(end_cycle, short_ends[latest]) if latest >= 0 else end_cycle
                waiting = low_cycles(ready_prefix, end_cycle, judge_high + 1) if blockable else 0
                extended = base + JUDGE_BOUND + waiting
                if extended == judge_high:
                    break
                judge_high = extended
            else:
                raise ModelError(f"epoch {epoch.index} row {result.number}: no bound on judging")
        free_high = core_time(judge_high)

        # min_area: the closing row's, replaced at each later row end that judging may wait for
        areas = [result.config.min_area]
        for later in complete[position + 1:] if closing else []:
            later_end = later.cycles[-1]
            if later_end > judge_high:
                break
            if later_end + MIN_AREA_WINDOW < judge_low:
                areas = [later.config.min_area]
            else:
                areas.append(later.config.min_area)

        for root in closing:
            blob = blobs.pop(root)
            open_roots.discard(root)
            closures.append(Closure(free_low, free_high))
            for item in merged_labels:
                if find(item.label) == root:
                    item.free_low = min(item.free_low, free_low)
                    folds.give_back(item, free_high)
            kept = [blob.area > area for area in areas]
            if blob.area > AREA_MAX and max(areas) >= AREA_MAX:
                raise ModelError(f"epoch {epoch.index} row {result.number}: area {blob.area} against min_area 4095")
            if any(kept) != all(kept):
                raise ModelError(f"epoch {epoch.index} row {result.number}: min_area of the judging row is open "
                                 f"(area {blob.area}, values {areas})")
            if all(kept):
                fields = record_fields(blob.area, blob.first, blob.last)
                records.append(Record(fields, result.number & ROW_MASK,
                                      (result.number + LEVEL.promise_rows) & ROW_MASK if promised else ROW_MASK,
                                      epoch.index, free_low, free_high, areas))
                queued.append((end_cycle - 2, judge_high))
                queued_lows.append(end_cycle - 2)
                live.append(queued[-1])
        closures = [item for item in closures if item.free_high >= free_low]

        # folds: the scan may judge from this row end on, and the row's table runs are all known
        if closing:
            folds.busy.append((end_cycle - 2, judge_high))
        folds.prove(merged_labels, end_cycle - RUN_SPREAD)
        merged_labels = [item for item in merged_labels if item.free_high is None or item.free_high >= free_low]
        folds.forget(min((item.foldable for item in merged_labels if item.free_high is None and item.foldable is not None),
                         default=end_cycle))
        previous = current
        previous_end = 2 * result.length if result.length >= UNCONNECTED_BELOW else 0
    return records, lost


@dataclass
class Record:
    fields: int
    row_low: int
    row_high: int
    epoch: int
    time_low: int
    time_high: int
    areas: list = None


# WHOLE BLOCK

@dataclass
class Expected:
    px: dict                    # output cycle -> [data, first beat, alternative data, group]
    serial_out: list
    readbacks: list             # per capture, in order of completion: (capture, bounds)
    records: list
    epochs: list
    results: dict               # epoch -> list of ResultRow (base choice)
    lost: dict
    ring: RingResult
    timeline: PendingTimeline


def counter_bounds(events, time):
    lowest = sum(low for start, end, low, high in events if end <= time - STATUS_AGE)
    highest = sum(high for start, end, low, high in events if start <= time)
    return lowest, highest


def simulate(core_words, ring_words, strict=True):
    ring = simulate_ring(ring_words)
    resets = core_resets(core_words)
    timeline = PendingTimeline(ring, resets)
    epochs = simulate_input(core_words, timeline)
    ready_prefix = ready_low_prefix(core_words)
    stop = len(core_words)

    px = {}
    records = []
    lost = {}
    results_by_epoch = {}
    status_events = {}
    for epoch in epochs:
        groups = sorted({row.config.group for row in epoch.rows if isinstance(row.config, Either)})
        base = compute_results(epoch, {}, stop)
        results_by_epoch[epoch.index] = base
        epoch_records, epoch_lost = label_epoch(epoch, base, ready_prefix)
        for result in base:
            for cycle, word in zip(result.cycles, result.words):
                px[cycle] = [word, int(cycle == result.cycles[0]), 0, 0]
        for group in groups:
            other = compute_results(epoch, {group: "old"}, stop)
            other_records, other_lost = label_epoch(epoch, other, ready_prefix)
            if [r.fields for r in other_records] != [r.fields for r in epoch_records] or other_lost != epoch_lost:
                raise ModelError(f"ring reset group {group} changes blob records or lost labels")
            for result, alternative in zip(base, other):
                for cycle, word, word_other in zip(result.cycles, result.words, alternative.words):
                    if word != word_other:
                        if px[cycle][3]:
                            raise ModelError(f"core cycle {cycle}: two ring reset groups meet")
                        px[cycle][2:] = [word_other, group + 1]
        if len(groups) > 254:
            raise ModelError("more than 254 ring reset groups in one case")
        if epoch.end_cycle is not None:
            limit = epoch.end_cycle * CORE_PERIOD
            reason = "a core reset"
        else:
            limit = stop * CORE_PERIOD
            reason = "the end of the case"
        for record in epoch_records if strict else []:
            if record.time_high + RECORD_LEAVE * CORE_PERIOD >= limit:
                raise ModelError(f"epoch {epoch.index}: record of row {record.row_low} may be cut by {reason}")
        records += epoch_records
        lost[epoch.index] = epoch_lost
        errors = [(core_time(cycle), core_time(cycle + ERROR_COUNT_DELAY), low, high)
                  for cycle, low, high in epoch.errors]
        labels = [(start, end, 1, 1) for start, end in epoch_lost]
        queued = [(record.time_low, record.time_high, 1, 1) for record in epoch_records]
        status_events[epoch.index] = (errors, labels, queued)

    # status captures
    captures = {}
    for index, (cycle, time) in enumerate(ring.captures):
        epoch = next((e for e in reversed(epochs) if e.release_time <= time), None)
        if epoch is None or (epoch.end_cycle is not None and epoch.end_cycle * CORE_PERIOD <= time):
            captures[index] = None
            continue
        if time < epoch.release_time + STATUS_START:
            captures[index] = None
            continue
        ring_release = max((released for asserted, released in ring.resets if released is not None
                            and released <= time), default=0)
        if time < ring_release + STATUS_START:
            captures[index] = None
            continue
        bounds = []
        for number, events in enumerate(status_events[epoch.index]):
            lowest, highest = counter_bounds(events, time)
            if number < 2:
                lowest, highest = min(lowest, COUNTER_MAX), min(highest, COUNTER_MAX)
            elif highest > COUNTER_MAX:
                raise ModelError("records counter wraps inside a case")
            bounds.append((lowest, highest))
        captures[index] = bounds

    # status bits as they leave the segment
    seen = {}
    readbacks = []
    for cycle, bit in enumerate(ring.serial_out):
        if isinstance(bit, tuple):
            capture, position = bit
            seen.setdefault(capture, set()).add(position)
            if len(seen[capture]) == STATUS_BITS:
                if captures[capture] is None:
                    raise ModelError(f"ring cycle {cycle}: status read too close to a reset")
                readbacks.append((capture, captures[capture], cycle))
    return Expected(px, ring.serial_out, readbacks, records, epochs, results_by_epoch, lost, ring, timeline)
