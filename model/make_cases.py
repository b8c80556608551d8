import argparse
import copy
import os
import random
import sys

import numpy as np

import fbd_model as model
from fbd_model import (SEGMENT_BITS, UNCERTAIN, Config, CoreWord, RingWord, core_time, ring_cycle_at,
                       ring_time)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# STIMULUS BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.numbers = np.random.default_rng(seed)
        self.core = []
        self.ring = []
        self.ready = 1
        self.figure = False
        self.cached = None
        self.reset_words = 0

    # core side

    @property
    def now(self):
        return len(self.core)

    def idle(self, count=1):
        for _ in range(count):
            self.core.append(CoreWord(ready=self.ready))

    def idle_until(self, cycle):
        self.idle(max(0, cycle - self.now))

    def reset(self, count=3):
        self.reset_words += count
        for _ in range(count):
            self.core.append(CoreWord(ready=self.ready, reset_n=0))

    def word(self, **values):
        values.setdefault("ready", self.ready)
        self.core.append(CoreWord(**values))

    def beat(self, hi, lo, start=0):
        self.word(hi_data=hi, hi_valid=1, hi_user=start, lo_data=lo, lo_valid=1, lo_user=start)

    def row(self, hi, lo, gaps=None, beats=None):
        beats = model.BEATS if beats is None else beats
        words_hi = pack_row(hi)
        words_lo = pack_row(lo)
        for index in range(beats):
            if gaps is not None:
                self.idle(int(gaps[index]))
            self.beat(words_hi[index], words_lo[index], int(index == 0))

    # ring side

    @property
    def ring_now(self):
        return len(self.ring)

    def ring_word(self, **values):
        self.ring.append(RingWord(**values))
        self.cached = None

    def ring_idle(self, count=1):
        for _ in range(count):
            self.ring_word()

    def ring_idle_until(self, cycle):
        if cycle < self.ring_now:
            raise model.ModelError(f"{self.name}: ring cycle {cycle} already passed ({self.ring_now})")
        self.ring_idle(cycle - self.ring_now)

    def ring_reset(self, count=3, delay=20):
        for _ in range(count):
            self.ring_word(reset_n=0, reset_delay=delay)
        self.ring_word(reset_delay=delay)

    def ring_shift_in(self, bits):
        for bit in bits:
            self.ring_word(shift=1, serial_in=bit)

    def ring_load(self, config):
        self.ring_shift_in(config_bits(config))

    def ring_update(self, **values):
        self.ring_word(update=1, **values)
        return self.ring_now - 1

    def ring_capture(self):
        self.ring_word(capture=1)

    def ring_configure(self, config, read=False):
        if read:
            self.ring_capture()
        self.ring_load(config)
        return self.ring_update()

    def capture_ok(self, cycle):
        time = ring_time(cycle)
        settle = model.STATUS_START + 50000
        for asserted, released in model.core_resets(self.core):
            if asserted <= time and (released is None or time < released + settle):
                return False
        for asserted, released in model.simulate_ring(self.ring).resets:
            if asserted <= time and (released is None or time < released + settle):
                return False
        return True

    def read_status(self, cycle=None, config=None):
        """Capture at ring cycle cycle (default now) and shift the whole segment out."""
        if cycle is not None:
            self.ring_idle_until(cycle)
        self.ring_capture()
        self.ring_load(config if config is not None else Config(0))

    def configure_at(self, config, update_cycle, read=False):
        """Load config and update it at ring cycle update_cycle."""
        self.ring_idle_until(update_cycle - SEGMENT_BITS - (1 if read else 0))
        return self.ring_configure(config, read)

    # configuration timing

    def timeline(self):
        key = (len(self.ring), self.reset_words, self.core[-1].reset_n if self.core else 1)
        if self.cached is None or self.cached[0] != key:
            ring = model.simulate_ring(self.ring)
            self.cached = (key, model.PendingTimeline(ring, model.core_resets(self.core)))
        return self.cached[1]

    def pending(self, cycle=None):
        return self.timeline().at(core_time(self.now if cycle is None else cycle))

    def wait_pending(self, config, limit=100000):
        for _ in range(limit):
            if self.pending() == config:
                return
            self.idle()
        raise model.ModelError(f"{self.name}: {config} never pending")

    def wait_certain(self, limit=100000):
        for _ in range(limit):
            if self.pending() is not UNCERTAIN:
                return
            self.idle()
        raise model.ModelError(f"{self.name}: pending set stays uncertain")

    def settle(self):
        """Idle until every record of the blobs closed so far has left the block."""
        padding = [CoreWord(ready=self.ready) for _ in range(3000)]
        expected = model.simulate(self.core + padding, self.ring, strict=False)
        latest = max((record.time_high for record in expected.records), default=0)
        self.idle_until(latest // model.CORE_PERIOD + model.RECORD_LEAVE + 10)

    def start(self, config, read=False):
        self.reset(20)
        self.ring_reset(4)
        self.ring_idle()
        update = self.ring_configure(config, read)
        self.wait_pending(config)
        return update

    def finish(self, drain=800):
        self.idle(drain)
        self.settle()
        last = ring_cycle_at(core_time(self.now)) + 2
        if self.ring_now < last:
            self.ring_idle_until(last)


def pack_row(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    if pixels.shape != (model.COLUMNS,) or pixels.min() < 0 or pixels.max() > 4095:
        raise model.ModelError(f"row must hold {model.COLUMNS} pixels of 12 bits")
    return [int(pixels[2 * beat]) | int(pixels[2 * beat + 1]) << 12 for beat in range(model.BEATS)]


def config_bits(config):
    bits = config.bits if isinstance(config, Config) else config
    return [(bits >> position) & 1 for position in range(SEGMENT_BITS)]


# CASE FILES

def run_length(values):
    lines = []
    previous = None
    count = 0
    for value in values:
        if value == previous and count < 0x10000:
            count += 1
            continue
        if previous is not None:
            lines.append((previous, count))
        previous = value
        count = 1
    if previous is not None:
        lines.append((previous, count))
    return lines


def write_case(case, expected, cases):
    folder = os.path.join(cases, case.name)
    os.makedirs(folder, exist_ok=True)

    core_values = []
    for cycle, word in enumerate(case.core):
        value = (word.hi_data | word.hi_valid << 24 | word.hi_user << 25 | word.lo_data << 26 |
                 word.lo_valid << 50 | word.lo_user << 51 | word.ready << 52 | word.reset_n << 53)
        if cycle >= 2:
            value |= 1 << 106
        if cycle in expected.px:
            data, first, alternative, group = expected.px[cycle]
            value |= data << 64 | 1 << 104 | first << 105 | group << 108 | alternative << 132
        core_values.append(value)
    core_lines = run_length(core_values)

    compares = {cycle: index for index, (_, _, cycle) in enumerate(expected.readbacks)}
    ring_values = []
    for cycle, word in enumerate(case.ring):
        value = (word.reset_n | word.shift << 1 | word.update << 2 | word.capture << 3 |
                 word.serial_in << 4 | word.reset_delay << 24)
        bit = expected.serial_out[cycle]
        if isinstance(bit, tuple):
            value |= 1 << 7 | bit[1] << 16
        elif cycle >= 1:
            value |= bit << 5 | 1 << 6
        if cycle in compares:
            value |= 1 << 8
        ring_values.append(value)
    ring_lines = run_length(ring_values)

    with open(os.path.join(folder, "core.hex"), "w") as out:
        for value, count in core_lines:
            out.write(f"{value | (count - 1) << 116:x}\n")
    with open(os.path.join(folder, "ring.hex"), "w") as out:
        for value, count in ring_lines:
            out.write(f"{value | (count - 1) << 32:x}\n")
    with open(os.path.join(folder, "status.hex"), "w") as out:
        for _, bounds, _ in expected.readbacks:
            value = 0
            for number, (lowest, highest) in enumerate(bounds):
                value |= lowest << (32 * number) | highest << (32 * number + 16)
            out.write(f"{value:x}\n")
    with open(os.path.join(folder, "records.hex"), "w") as out:
        out.write(f"{len(expected.records):x}\n")
        for record in expected.records:
            out.write(f"{model.record_line(record):x}\n")
    with open(os.path.join(folder, "head.hex"), "w") as out:
        for number in (len(core_lines), len(case.core), len(ring_lines), len(case.ring),
                       len(expected.readbacks), len(expected.records), int(case.figure), model.CORE_PERIOD):
            out.write(f"{number:x}\n")
    return len(core_lines), len(ring_lines)


def summary(case, expected, lines, cases):
    rows = sum(len(epoch.rows) for epoch in expected.epochs)
    errors = sum(len(epoch.errors) for epoch in expected.epochs)
    lost = sum(len(items) for items in expected.lost.values())
    groups = len({value[3] for value in expected.px.values() if value[3]})
    flags = sum(int(result.flags.sum()) for results in expected.results.values() for result in results)
    folder = os.path.join(cases, case.name)
    size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
    return (f"{case.name:10} core {len(case.core):7} x {model.CORE_PERIOD / 1000:.2f} ns ({lines[0]} lines)  ring {len(case.ring):6}  "
            f"epochs {len(expected.epochs)}  rows {rows:4}  results {len(expected.px):6}  flags {flags:6}  "
            f"records {len(expected.records):4}  lost {lost:4}  errors {errors:3}  reads {len(expected.readbacks):3}  "
            f"groups {groups:2}  {size / 1e6:.2f} MB")


# IMAGES

DIRECT = Config.of(c0=1024, a1=1, b2=32, zeff_threshold=40, thickness_threshold=10)


def direct_row(zeff, thickness):
    """Pixels that give the given codes under DIRECT with no shift."""
    zeff = np.asarray(zeff, dtype=np.int64)
    thickness = np.asarray(thickness, dtype=np.int64)
    return np.clip(4 * zeff, 0, 4095), np.clip(thickness, 0, 4095)


def mask_rows(mask, high=200, low=20, thickness=100):
    rows = []
    for line in mask:
        zeff = np.where(line, high, low)
        rows.append(direct_row(zeff, np.full(model.COLUMNS, thickness)))
    return rows


def check_flags(case, expected, masks, epoch=0, first=0):
    results = expected.results[epoch]
    for offset, mask in enumerate(masks):
        number = first + offset
        got = results[number].flags
        if not np.array_equal(got, np.asarray(mask, dtype=bool)):
            differ = np.flatnonzero(got != np.asarray(mask, dtype=bool))
            raise model.ModelError(f"{case.name}: row {number} flags differ from the mask at columns {differ[:10]}")


class Conveyor:
    """Log attenuations of a belt carrying products with small dense foreign bodies."""

    def __init__(self, numbers, rows, products=6, bodies=10, shift=0):
        self.numbers = numbers
        self.rows = rows
        self.shift = shift
        self.products = []
        for _ in range(products):
            centre_row = numbers.uniform(-4, rows + 4)
            centre_column = numbers.uniform(40, model.COLUMNS - 40)
            self.products.append((centre_row, centre_column, numbers.uniform(4, 14),
                                  numbers.uniform(30, 160), numbers.uniform(30, 190)))
        self.bodies = []
        for _ in range(bodies):
            row = numbers.uniform(0, max(1, rows - 4))
            column = numbers.uniform(20, model.COLUMNS - 20)
            self.bodies.append((row, column, numbers.uniform(0.8, 2.2), numbers.uniform(150, 500),
                                numbers.choice([1.6, 2.0, 2.5, 3.0])))

    def row(self, number):
        columns = np.arange(model.COLUMNS)
        high = np.full(model.COLUMNS, 40.0)
        low = np.full(model.COLUMNS, 50.0)
        for centre_row, centre_column, half_rows, half_columns, thickness in self.products:
            distance = ((number - centre_row) / half_rows) ** 2 + ((columns - centre_column) / half_columns) ** 2
            profile = np.where(distance < 1, thickness * np.sqrt(np.clip(1 - distance, 0, 1)), 0)
            high += 8 * profile
            low += 10 * profile
        for row, column, radius, strength, ratio in self.bodies:
            distance = np.hypot(number - row, columns - column)
            inside = np.where(distance <= radius, strength * (1.2 - 0.4 * distance / radius), 0)
            high += inside
            low += ratio * inside
        high += self.numbers.normal(0, 2.5, model.COLUMNS)
        low += self.numbers.normal(0, 2.5, model.COLUMNS)
        high = np.clip(np.rint(high), 0, 4095).astype(np.int64)
        low = np.clip(np.rint(low), 0, 4095).astype(np.int64)
        # the low-energy detector sees column c at column c + shift
        low = model.coregister(low, -self.shift) if self.shift else low
        return high, low


CONVEYOR = Config.of(shift=3, c0=64, c1=48, a0=28, a1=-21, b1=2, zeff_threshold=20,
                     thickness_threshold=12, min_area=1)


# CASES

def workload(name="workload"):
    case = Case(name, 11)
    case.figure = True
    case.start(CONVEYOR)
    scene = Conveyor(case.numbers, 24, products=7, bodies=14, shift=3)
    for number in range(24):
        case.row(*scene.row(number))
    case.finish()
    return case, None


def workload_130():
    """The workload's rows at the 130 MHz grade's core period; only the ring timing moves with it."""
    return workload("workload_130")


workload_130.core_period = 7690


def random_gaps(case, probability, longest=4, first=0, last=None):
    last = model.BEATS if last is None else last
    gaps = np.zeros(model.BEATS, dtype=np.int64)
    for index in range(max(1, first), last):
        if case.random.random() < probability:
            gaps[index] = case.random.randint(1, longest)
    return gaps


def gaps():
    case = Case("gaps", 12)
    first = CONVEYOR.replace(shift=8, delay=0)
    second = CONVEYOR.replace(shift=-8, delay=1, min_area=0)
    case.start(first)
    scene = Conveyor(case.numbers, 40, products=10, bodies=24, shift=8)
    rows = iter(range(40))

    def row(gaps=None):
        case.row(*scene.row(next(rows)), gaps=gaps)

    row()
    row()
    row(random_gaps(case, 0.3))

    # gaps between the first beats of a row hold back the previous row's results
    gaps = np.zeros(model.BEATS, dtype=np.int64)
    gaps[1:7] = [1, 7, 2, 40, 3, 1]
    row(gaps)

    # gaps among the last beats, then a long pause between rows
    gaps = np.zeros(model.BEATS, dtype=np.int64)
    gaps[505:512] = [3, 1, 9, 2, 5, 1, 17]
    row(gaps)
    case.idle(1000)
    row(random_gaps(case, 0.2, 30))

    # a long pause inside a row
    gaps = np.zeros(model.BEATS, dtype=np.int64)
    gaps[256] = 300
    row(gaps)
    row(np.ones(model.BEATS, dtype=np.int64))

    # the input stops after a row and comes back much later
    row()
    case.idle(1500)
    row()

    # rows that follow the last beat after 0 to 6 idle cycles
    for pause in range(7):
        case.idle(pause)
        row(random_gaps(case, 0.05, 3))

    # a new set with the opposite look-ahead
    update = case.ring_now + 4
    case.configure_at(second, max(update, ring_cycle_at(core_time(case.now)) + SEGMENT_BITS + 2))
    for _ in range(6):
        case.idle(case.random.randint(0, 100))
        case.wait_certain()
        row(random_gaps(case, case.random.choice([0.0, 0.1, 0.5]), case.random.choice([1, 3, 60])))
    case.wait_pending(second)
    for _ in range(6):
        case.idle(case.random.randint(0, 8))
        row(random_gaps(case, case.random.choice([0.0, 0.02, 0.3]), case.random.choice([1, 5, 20])))
    gaps = np.zeros(model.BEATS, dtype=np.int64)
    gaps[1:6] = [30, 30, 30, 30, 30]
    row(gaps)
    case.idle(2500)
    row()
    case.finish(1500)
    return case, None


def next_set(case, config):
    """Load config during the row that starts now so that the row after it carries config."""
    start = case.now
    update = ring_cycle_at(core_time(start) + 2 * model.CORE_PERIOD) + SEGMENT_BITS + 1
    case.configure_at(config, max(update, case.ring_now + SEGMENT_BITS))
    return start


def coreg():
    case = Case("coreg", 13)
    base = Config.of(c0=1024, a1=1, b2=32, zeff_threshold=255)
    shifts = list(range(-8, 9)) + [-16, -9, 9, 15]
    plan = [(base.replace(delay=1, shift=shift), False) for shift in shifts]
    # a core reset, so that the first row after it pairs with zeros
    plan.append((base.replace(delay=1, shift=3), True))
    plan += [(base.replace(delay=0, shift=shift), False) for shift in shifts]
    plan.append((base.replace(delay=1, shift=-5), False))

    def row():
        hi = case.numbers.integers(0, 1021, model.COLUMNS)
        lo = case.numbers.integers(1, 256, model.COLUMNS)
        case.row(hi, lo)

    case.start(plan[0][0])
    for index, (config, reset) in enumerate(plan):
        if reset:
            case.reset(5)
            case.idle(5)
        case.wait_pending(config)
        if index + 1 < len(plan):
            next_set(case, plan[index + 1][0])
        row()
    case.wait_certain()
    row()
    case.finish()
    return case, None


def arithmetic_sets(case):
    sets = []
    pairs = []
    sweep = np.arange(model.COLUMNS)

    # rounding of the thickness code and Zeff ties at odd H
    sets.append(Config.of(c0=1, a1=1, b2=16))
    pairs.append((np.concatenate([[0, 511, 512, 513, 1535, 1536, 2559, 2560, 4095], sweep[9:] * 4 % 4096]),
                  np.concatenate([np.arange(0, 600), np.arange(600, 1024) * 4 % 4096])))
    # negative thickness, N below zero, D of zero
    sets.append(Config.of(c0=-1, c1=1, a0=1, a2=-2048, b1=1))
    pairs.append((np.concatenate([[2047, 2048, 2049, 0, 4095, 512, 513, 1536], sweep[8:] * 4 % 4096]),
                  np.concatenate([[0, 0, 1, 0, 0, 0, 0, 0], (sweep[8:] * 37) % 4096])))
    # the 8-bit limit of the thickness code, D of one
    sets.append(Config.of(c0=1024, a1=1, b2=1))
    pairs.append((np.concatenate([np.arange(248, 264), np.arange(504, 520), np.arange(1016, 1032), [4095] * 8,
                                  sweep[56:] % 300]),
                  np.concatenate([np.arange(0, 56), sweep[56:] % 48])))
    # all coefficients at their extremes
    for value in (2047, -2048):
        sets.append(Config.of(c0=value, c1=value, a0=value, a1=value, a2=value, b0=value, b1=value, b2=value))
        pairs.append(None)
    sets.append(Config.of(c0=2047, c1=-2048, a0=-2048, a1=2047, a2=-2048, b0=2047, b1=-2048, b2=2047))
    pairs.append(None)
    sets.append(Config.of(c0=-2048, c1=2047, a0=2047, a1=-2048, a2=2047, b0=-2048, b1=2047, b2=-2048))
    pairs.append(None)
    # D changes sign at L = H, thickness ties at odd L - H
    sets.append(Config.of(c0=512, c1=-512, a1=1, b0=1, b1=-1))
    low = np.concatenate([sweep[:512] % 64, (sweep[512:] * 13) % 4096])
    high = np.concatenate([(sweep[:512] // 64) + (sweep[:512] % 64) - 4, (sweep[512:] * 7) % 4096])
    pairs.append((low, np.clip(high, 0, 4095)))
    # N changes sign at H = L
    sets.append(Config.of(c0=3, c1=5, a0=-1, a1=1, b2=2047))
    low = (sweep * 29) % 4096
    pairs.append((low, np.clip(low + (sweep % 5) - 2, 0, 4095)))
    # ties of 8N/D with a large D: H = 16m - 1 gives L / (2m)
    sets.append(Config.of(c0=7, a0=2047, b1=2047, b2=2047))
    multiple = 1 + sweep % 4
    pairs.append((sweep % 520, 16 * multiple - 1))
    # saturated and vanishing quotients
    sets.append(Config.of(c0=1024, c1=1024, a0=2047, a1=2047, a2=2047, b2=1))
    sums = np.array([254, 255, 256, 257, 511, 512, 513, 1023, 1024, 8190] * 103)[:model.COLUMNS]
    pairs.append((sums // 2, np.clip(sums - sums // 2, 0, 4095)))
    sets.append(Config.of(c0=-1024, c1=2047, a2=1, b0=2047, b1=2047, b2=2047))
    pairs.append(None)
    sets.append(Config.of(c0=1, c1=1, a0=1, a1=1, a2=2047, b0=-1, b1=-1, b2=2047))
    pairs.append(((sweep * 5) % 4096, (sweep * 3) % 4096))

    # random sets
    for _ in range(5):
        values = {name: case.random.randint(-2048, 2047) for name in ("c0", "c1", "a0", "a1", "a2", "b0", "b1", "b2")}
        sets.append(Config.of(**values))
        pairs.append(None)

    rows = []
    for config, pair in zip(sets, pairs):
        if pair is None:
            extremes = case.numbers.choice([0, 1, 2, 2047, 2048, 4094, 4095], model.COLUMNS)
            spread = case.numbers.integers(0, 4096, model.COLUMNS)
            pick = case.numbers.random(model.COLUMNS) < 0.3
            low = np.where(pick, extremes, spread)
            pick = case.numbers.random(model.COLUMNS) < 0.3
            high = np.where(pick, case.numbers.choice([0, 1, 2, 2047, 2048, 4094, 4095], model.COLUMNS),
                            case.numbers.integers(0, 4096, model.COLUMNS))
            pair = (low, high)
        rows.append((np.asarray(pair[0], dtype=np.int64), np.asarray(pair[1], dtype=np.int64)))
    return sets, rows


def arith():
    case = Case("arith", 14)
    sets, rows = arithmetic_sets(case)
    # few flags: the thickness threshold keeps labeling out of the way
    thresholds = [dict(zeff_threshold=case.random.randint(0, 255), thickness_threshold=case.random.randint(200, 255),
                       min_area=case.random.randint(0, 4095)) for _ in sets]
    sets = [config.replace(**extra) for config, extra in zip(sets, thresholds)]
    case.start(sets[0])
    for index, (config, (low, high)) in enumerate(zip(sets, rows)):
        case.wait_pending(config)
        if index + 1 < len(sets):
            next_set(case, sets[index + 1])
        case.row(high, low)
    # medians among codes 0 to 63 with a few high codes whose flags depend on the exact median
    median = DIRECT.replace(min_area=0)
    case.wait_certain()
    next_set(case, median)
    case.row(*rows[0][::-1])
    case.wait_pending(median)
    for number in range(14):
        if number % 4 == 1:
            following = median.replace(zeff_threshold=case.random.randint(60, 140))
            case.wait_certain()
            next_set(case, following)
            median = following
        zeff = case.numbers.integers(0, 64, model.COLUMNS)
        high = case.numbers.random(model.COLUMNS) < 0.05
        zeff = np.where(high, case.numbers.integers(64, 256, model.COLUMNS), zeff)
        case.wait_certain()
        case.row(*direct_row(zeff, np.full(model.COLUMNS, 100)))
    case.wait_certain()
    case.row(*direct_row(np.zeros(model.COLUMNS), np.zeros(model.COLUMNS)))
    case.finish()
    return case, None


class Mask:
    def __init__(self, rows):
        self.cells = np.zeros((rows, model.COLUMNS), dtype=bool)

    def dot(self, row, column):
        self.cells[row, column] = True

    def vertical(self, column, first, last):
        self.cells[first:last + 1, column] = True

    def horizontal(self, row, first, last):
        self.cells[row, first:last + 1] = True

    def diagonal(self, row, column, length, step):
        for index in range(length):
            self.cells[row + index, column + step * index] = True


def label_shapes(mask):
    # U shapes: left arm first, right arm first, both together
    mask.vertical(40, 2, 6)
    mask.vertical(46, 3, 6)
    mask.horizontal(7, 40, 46)
    mask.vertical(66, 2, 6)
    mask.vertical(60, 3, 6)
    mask.horizontal(7, 60, 66)
    mask.vertical(80, 2, 6)
    mask.vertical(86, 2, 6)
    mask.horizontal(7, 80, 86)

    # V shapes in both orders
    mask.diagonal(2, 100, 6, 1)
    mask.diagonal(3, 110, 5, -1)
    mask.diagonal(3, 120, 5, 1)
    mask.diagonal(2, 130, 6, -1)

    # W shapes: middle arm first, outer arms first
    for left, early in ((150, 1), (180, 0)):
        mask.vertical(left, 3 - (1 - early), 7)
        mask.vertical(left + 8, 3 - early, 7)
        mask.vertical(left + 16, 3 - (1 - early), 9)
        mask.horizontal(8, left, left + 8)
        mask.horizontal(10, left + 8, left + 16)
        mask.vertical(left + 8, 8, 10)

    # the merge chain: column 18 in a first blob, 20..23 in a second and 24..25 in a third that met the second
    mask.diagonal(3, 16, 3, 1)
    mask.vertical(20, 3, 4)
    mask.horizontal(5, 20, 23)
    mask.vertical(25, 3, 4)
    mask.horizontal(5, 24, 25)
    mask.dot(6, 19)
    mask.dot(6, 21)

    # merges on the last beat of a row, lanes 0 and 1
    mask.vertical(1019, 2, 5)
    mask.vertical(1023, 2, 5)
    mask.horizontal(6, 1020, 1022)
    mask.vertical(1016, 10, 13)
    mask.diagonal(9, 1021, 3, 1)
    mask.vertical(1023, 11, 13)
    mask.horizontal(14, 1017, 1018)
    mask.dot(14, 1022)
    mask.dot(15, 1019)
    mask.dot(15, 1021)
    mask.dot(16, 1020)

    # a split that stays one blob, and an H that merges and goes on
    mask.horizontal(12, 220, 230)
    mask.vertical(220, 13, 20)
    mask.vertical(230, 13, 17)
    mask.vertical(250, 12, 21)
    mask.vertical(258, 13, 19)
    mask.horizontal(16, 250, 258)

    # diagonal links only, to the north-west and to the north-east
    mask.diagonal(12, 280, 9, 1)
    mask.diagonal(12, 310, 9, -1)

    # blobs at both ends of the row
    mask.horizontal(18, 0, 2)
    mask.horizontal(20, 1021, 1023)
    mask.dot(21, 0)

    # two arms merging in one beat while a blob beside them closes
    mask.vertical(400, 14, 16)
    mask.vertical(404, 14, 16)
    mask.vertical(406, 14, 16)
    mask.dot(17, 405)

    # a spiral whose inner turns merge into the older outer labels
    mask.horizontal(2, 440, 456)
    mask.vertical(456, 2, 14)
    mask.horizontal(14, 432, 456)
    mask.vertical(432, 5, 14)
    mask.horizontal(5, 432, 450)
    mask.vertical(450, 5, 11)
    mask.horizontal(11, 438, 450)
    mask.vertical(438, 8, 11)
    mask.horizontal(8, 438, 446)

    # many small blobs
    for column in range(480, 1000, 3):
        mask.dot(22, column)
    for column in range(481, 1000, 4):
        mask.vertical(column, 25, 26)
    for column in range(482, 1000, 5):
        mask.diagonal(29, column, 2, 1)


def label_waves(mask, row):
    # 60 V shapes, then 60 more that merge while the first are judged, on labels up to 240
    for wave in range(2):
        for index in range(60):
            column = 4 + 16 * index + 8 * wave
            mask.dot(row + 2 * wave, column)
            mask.dot(row + 2 * wave, column + 2)
            mask.dot(row + 2 * wave + 1, column + 1)


def labels():
    case = Case("labels", 15)
    config = DIRECT.replace(min_area=0)
    case.start(config)
    mask = Mask(42)
    label_shapes(mask)
    label_waves(mask, 34)
    for hi, lo in mask_rows(mask.cells):
        case.row(hi, lo)
    case.finish()
    return case, lambda case, expected: check_flags(case, expected, mask.cells[:-1])


def pressure():
    case = Case("pressure", 16)
    case.start(DIRECT.replace(min_area=0))
    mask = Mask(48)

    # 300 open blobs: the last 45 lines find no label in any of their four rows
    for column in range(0, 900, 3):
        mask.vertical(column, 2, 5)

    # 40 blobs that close on one row
    for column in range(10, 1000, 25):
        mask.vertical(column, 11, 12)
        mask.dot(12, column + 1)

    # small blobs with blob_ready toggling
    for row in range(16, 25, 2):
        for column in case.random.sample(range(5, 1015, 7), 30):
            mask.dot(row, column)
            if case.random.random() < 0.5:
                mask.dot(row + 1, column + case.random.choice([-1, 0, 1]))

    # one blob of more than 4095 pixels
    for row in range(28, 41, 3):
        mask.horizontal(row, 10, 1010)
    mask.vertical(10, 28, 40)

    starts = []
    for hi, lo in mask_rows(mask.cells):
        starts.append(case.now)
        case.row(hi, lo)
    case.read_status(ring_cycle_at(core_time(case.now + 1200)))
    case.finish(2500)

    # blob_ready low from the end of result row 13, where the 40 blobs close, for 110 cycles
    closing = starts[14] + model.BEATS - 1 + 5 + model.LATENCY
    for cycle in range(closing - 4, closing + 106):
        case.core[cycle].ready = 0
    for cycle in range(starts[17], starts[27]):
        case.core[cycle].ready = int(case.random.random() < 0.5)
    return case, lambda case, expected: check_flags(case, expected, mask.cells[:-1])


def high_merge(mask, row):
    # 219 dots, then a line that joins the 120 rightmost into the 100th
    for index in range(219):
        mask.dot(row, 3 * index)
    mask.horizontal(row + 1, 297, 654)


def last_free(mask, row, label, length=8, probe=4):
    """255 lines hold every label, then the line that took label ends and frees it; a later row asks for two labels."""
    # Lines at columns 3k + 1 take their labels in pairs on neighbouring beats
    for index in range(model.LABELS):
        mask.vertical(3 * index + 1, row, row if index == label - 1 else row + length - 1)
    mask.dot(row + probe, 1000)
    mask.dot(row + probe, 1010)


def merge_while_releasing(mask, row):
    # 40 V shapes close while the line below the left half merges a new dot on every second beat
    for index in range(40):
        column = 520 + 12 * index
        mask.dot(row, column)
        mask.dot(row, column + 2)
        mask.dot(row + 1, column + 1)
    for column in range(2, 483, 4):
        mask.dot(row + 2, column)
    mask.horizontal(row + 3, 1, 483)


def reuse():
    case = Case("reuse", 22)
    case.start(DIRECT.replace(min_area=0))
    mask = Mask(40)
    high_merge(mask, 1)
    last_free(mask, 6, 177)
    last_free(mask, 17, 174)
    merging = 28
    merge_while_releasing(mask, merging)

    # 200 dots on the labels that the V shapes gave back
    for column in range(1, 600, 3):
        mask.dot(35, column)

    starts = []
    for hi, lo in mask_rows(mask.cells):
        starts.append(case.now)
        case.row(hi, lo)
    case.read_status(ring_cycle_at(core_time(case.now + 1200)))
    case.finish(2500)

    # the queue fills as the V shapes close and then takes a record at random cycles while the line merges
    closing = starts[merging + 3] + model.BEATS - 1 + 5 + model.LATENCY
    for cycle in range(closing - 4, closing + 60):
        case.core[cycle].ready = 0
    for cycle in range(closing + 60, closing + 300):
        case.core[cycle].ready = int(case.random.random() < 0.1)
    return case, lambda case, expected: check_flags(case, expected, mask.cells[:-1])


def conveyor_set(case, shift_range=3):
    """A set near CONVEYOR with every field but min_area changed."""
    spread = lambda value: int(round(value * case.random.uniform(0.85, 1.15)))
    return Config.of(delay=case.random.randint(0, 1), shift=case.random.randint(-shift_range, shift_range),
                     c0=spread(64), c1=spread(48), a0=spread(28), a1=spread(-21), a2=case.random.randint(-40, 40),
                     b0=case.random.randint(-1, 1), b1=2, b2=case.random.randint(0, 60),
                     zeff_threshold=case.random.randint(14, 26), thickness_threshold=case.random.randint(8, 16),
                     min_area=1)


def held_queue(case):
    """Eight large blobs fill the record queue while blob_ready is low, so the small blobs that close two rows
    later wait past the end of the row after their own and are judged with that row's min_area."""
    first = DIRECT.replace(min_area=1)
    second = DIRECT.replace(min_area=4)
    case.wait_certain()
    case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now))))
    case.ring_configure(first)
    case.wait_pending(first)
    mask = Mask(8)
    for index in range(8):
        mask.horizontal(0, 20 + 120 * index, 59 + 120 * index)
    for index in range(24):
        column = 12 + 40 * index
        mask.horizontal(2, column, column + 1 + index % 4)
    mask.horizontal(2, 980, 999)
    pauses = (0, 150, 150, 150, 150, 150, 800, 150)
    starts = []
    for number, image in enumerate(mask_rows(mask.cells)):
        case.idle(pauses[number])
        if number == 3:
            case.configure_at(second, ring_cycle_at(core_time(case.now + model.BEATS // 2)))
        starts.append(case.now)
        case.row(*image)

    # blob_ready low from just before the large blobs close until 18 cycles after result row 4 ends
    expected = model.simulate(case.core + [CoreWord() for _ in range(3000)], case.ring, strict=False)
    epoch = expected.epochs[-1]
    first_row = next(index for index, row in enumerate(epoch.rows) if row.start == starts[0])
    ends = [result.cycles[-1] for result in expected.results[epoch.index][first_row:first_row + 6]]
    if ends[3] - ends[1] <= model.JUDGE_BOUND or ends[5] - ends[4] <= model.JUDGE_BOUND + 40:
        raise model.ModelError(f"{case.name}: held queue rows too close")
    for cycle in range(ends[1] - 10, ends[4] + 18):
        case.core[cycle].ready = 0


def config():
    case = Case("config", 17)
    scene = Conveyor(case.numbers, 400, products=120, bodies=200)
    rows = iter(range(400))

    def row(gaps=None, beats=model.BEATS):
        case.row(*scene.row(next(rows)), gaps=gaps, beats=beats)

    first = conveyor_set(case)
    case.start(first)
    row()

    # updates at the start, middle and end of a row
    for phase in (2, 10, 20, 29, 240, 256, 271, 483, 495, 505, 511):
        while True:
            update = ring_cycle_at(core_time(case.now + phase))
            if update - SEGMENT_BITS > case.ring_now:
                break
            row()
        case.configure_at(conveyor_set(case), update)
        row()
        case.wait_certain()
        row()
        row()

    # a row start in the first cycle after a core reset, with a set that is not the reset value
    case.settle()
    case.wait_certain()
    case.reset(3)
    case.idle(2)
    row()
    row()
    row()
    row()

    # two updates while the core is held in reset
    case.settle()
    case.reset(5)
    second = conveyor_set(case)
    third = conveyor_set(case)
    first_update = max(case.ring_now, ring_cycle_at(core_time(case.now))) + SEGMENT_BITS
    case.configure_at(second, first_update)
    last_update = case.configure_at(third, first_update + SEGMENT_BITS + 3)
    case.reset(model.core_cycle_at(ring_time(last_update) + 500000) - case.now)
    case.idle(2)
    case.wait_pending(third)
    row()
    row()

    # an update in each core cycle around the release of a core reset
    for offset in range(-6, 7):
        target = conveyor_set(case)
        update = max(case.ring_now + SEGMENT_BITS, ring_cycle_at(core_time(case.now + 40)) + 1)
        begin = model.core_cycle_at(ring_time(update) - offset * model.CORE_PERIOD) - 4
        while begin < case.now + 8:
            update += 1
            begin = model.core_cycle_at(ring_time(update) - offset * model.CORE_PERIOD) - 4
        case.configure_at(target, update)
        case.settle()
        if case.now + 8 > begin:
            raise model.ModelError(f"{case.name}: no time to settle before the reset at offset {offset}")
        case.idle_until(begin)
        case.reset(3)
        case.idle(2)
        case.wait_pending(target)
        row()
        row()

    # min_area changing every second row, with blobs of 2 to 5 pixels closing on every row. Rows are 100 cycles apart,
    # so every blob is judged before the next row ends and takes the value of the row on which it closed.
    case.settle()
    mask = Mask(13)
    for line in range(12):
        for index in range(24):
            column = 10 + 40 * index + 6 * (line % 2)
            size = 2 + index % 4
            mask.horizontal(line, column, column + size - 1)
    images = mask_rows(mask.cells)
    areas = (1, 3, 2, 4, 0, 3, 1)
    spacing = 100
    case.wait_certain()
    case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now))))
    case.ring_configure(DIRECT.replace(min_area=areas[0]))
    case.wait_pending(DIRECT.replace(min_area=areas[0]))
    begin = case.now + 120
    for pair in range(1, len(areas)):
        middle = begin + (2 * pair - 1) * (model.BEATS + spacing) + model.BEATS // 2
        case.configure_at(DIRECT.replace(min_area=areas[pair]), ring_cycle_at(core_time(middle)))
    case.idle_until(begin)
    for number, image in enumerate(images):
        if case.pending() != DIRECT.replace(min_area=areas[number // 2]):
            raise model.ModelError(f"{case.name}: min_area row {number} does not carry its set")
        case.row(*image)
        case.idle(spacing)
    case.settle()
    held_queue(case)
    case.settle()

    # capture and shift in one cycle: the capture wins
    case.wait_certain()
    case.ring_idle_until(ring_cycle_at(core_time(case.now)) + 2)
    case.ring_word(capture=1, shift=1, serial_in=1)
    case.ring_load(conveyor_set(case))
    row()
    row()

    # update with capture: the shadow takes the loaded set, the segment the old shadow
    loaded = conveyor_set(case)
    case.ring_load(loaded)
    case.ring_word(update=1, capture=1)
    case.ring_load(Config(0))
    case.wait_certain()
    row()
    row()
    case.wait_pending(loaded)
    row()

    # update with shift: the shadow takes the segment before the shift
    wanted = conveyor_set(case).replace(delay=0)
    case.ring_shift_in(config_bits(wanted)[1:])
    case.ring_word(shift=1, update=1, serial_in=1)
    case.wait_certain()
    row()
    row()
    case.wait_pending(wanted)
    row()

    # a second update while the first transfer is open: only the last set is carried
    last = conveyor_set(case)
    stream = [case.random.randint(0, 1) for _ in range(3)] + config_bits(last)
    case.ring_shift_in(stream[:SEGMENT_BITS])
    case.ring_update()
    case.ring_shift_in(stream[SEGMENT_BITS:])
    case.ring_update()
    case.wait_certain()
    row()
    row()
    case.wait_pending(last)
    row()
    row()
    case.finish()
    return case, None


def protocol():
    case = Case("protocol", 18)
    scene = Conveyor(case.numbers, 200, products=60, bodies=80, shift=8)
    # foreign bodies at the last columns that a +8 shift reaches, around the row that loses a beat
    scene.bodies += [(25.5, 1010.0, 2.0, 400.0, 2.5), (27.0, 1013.0, 1.6, 450.0, 3.0), (28.5, 1008.0, 1.2, 400.0, 2.0)]
    numbers = iter(range(200))
    case.start(CONVEYOR.replace(delay=1, shift=8))

    def words():
        hi, lo = scene.row(next(numbers))
        return pack_row(hi), pack_row(lo)

    def good(count=1):
        for _ in range(count):
            hi, lo = scene.row(next(numbers))
            case.row(hi, lo)

    def partial(beats, start=True, skip=None, first=0):
        hi, lo = words()
        for index in range(first, beats):
            if index == skip:
                case.idle()
                continue
            case.beat(hi[index], lo[index], int(start and index == first))

    def read():
        case.read_status(max(case.ring_now, ring_cycle_at(core_time(case.now))) + 2)

    good(3)
    read()

    # a row of 500 beats ended by a row start after a pause; the new row is kept
    partial(500)
    case.idle(50)
    good()
    good(2)

    # long row: the 513th beat is counted once and dropped with the beats after it
    hi, lo = words()
    for index in range(model.BEATS + 3):
        case.beat(hi[index % model.BEATS], lo[index % model.BEATS], int(index == 0))
    case.idle(20)
    good(2)
    read()

    # missing row start after a complete row
    partial(model.BEATS, start=False)
    good(2)

    # a row start after 300 beats at full rate ends the row at once
    partial(300)
    good()
    good(2)

    # valids apart inside a row: that cycle carries no beat and the row goes on
    hi, lo = words()
    for index in range(model.BEATS):
        if index == 100:
            case.word(hi_data=hi[index], hi_valid=1, lo_data=lo[index], lo_valid=0)
        else:
            case.beat(hi[index], lo[index], int(index == 0))
    good(2)
    read()

    # valids apart while waiting after a complete row, then a good row
    case.word(hi_valid=0, lo_valid=1)
    case.idle(3)
    good(2)

    # row start flags apart on the first beat, then the rest of that row
    hi, lo = words()
    case.word(hi_data=hi[0], hi_valid=1, hi_user=1, lo_data=lo[0], lo_valid=1, lo_user=0)
    for index in range(1, model.BEATS):
        case.beat(hi[index], lo[index])
    good(2)

    # row start flags apart inside a row: the beat is dropped and the row goes on
    hi, lo = words()
    for index in range(model.BEATS):
        if index == 333:
            case.word(hi_data=hi[index], hi_valid=1, hi_user=0, lo_data=lo[index], lo_valid=1, lo_user=1)
        else:
            case.beat(hi[index], lo[index], int(index == 0))
    good(2)
    read()

    # one beat lost at full rate: the row ends one beat short at the next row start, and that row is kept
    lost_row = case.now
    partial(model.BEATS, skip=200)
    good()
    good(2)

    # valids apart after 450 beats, then a row start; the two-beat row after it sees start flags apart
    partial(450)
    case.word(hi_valid=1, lo_valid=0)
    case.idle(5)
    hi, lo = words()
    case.beat(hi[0], lo[0], 1)
    case.beat(hi[1], lo[1])
    case.word(hi_valid=1, hi_user=1, lo_valid=1, lo_user=0)
    case.idle(80)
    good(3)

    # errors inside a row are counted and the row takes the later beats, then 700 idle cycles inside it
    partial(100)
    case.word(hi_valid=1)
    case.idle(3)
    case.word(lo_valid=1)
    partial(40, start=False)
    case.idle(700)
    case.word(hi_valid=1)
    partial(10, start=False)
    case.idle(3)
    good(3)
    case.idle(700)
    read()
    case.idle(1200)
    case.finish()

    def check(case, expected):
        # the lost beat's row must be 511 beats, and blobs must reach the columns that a +8 shift still reads
        rows = expected.epochs[0].rows
        index = next(index for index, row in enumerate(rows) if row.start == lost_row)
        if len(rows[index].cycles) != model.BEATS - 1 or rows[index + 1].start != lost_row + model.BEATS:
            raise model.ModelError(f"{case.name}: the lost beat's row is not 511 beats at full rate")
        for result in expected.results[0][index - 1:index + 2]:
            if not result.flags[1008:2 * result.length].any():
                raise model.ModelError(f"{case.name}: no flags at the last columns of result row {result.number}")
    return case, check


def random_pixels(case):
    return case.numbers.integers(0, 4096, model.COLUMNS), case.numbers.integers(0, 4096, model.COLUMNS)


def resets():
    case = Case("resets", 19)
    scene = Conveyor(case.numbers, 100, products=30, bodies=40)
    numbers = iter(range(100))
    first = conveyor_set(case)
    case.start(first)

    def row(beats=model.BEATS):
        case.row(*scene.row(next(numbers)), beats=beats)

    def catch_up():
        case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now)) + 1))

    row()
    row()
    row()

    # core reset at its minimum length in the middle of a row; valids apart in the first cycle after it
    case.settle()
    hi, lo = scene.row(next(numbers))
    words_hi, words_lo = pack_row(hi), pack_row(lo)
    for index in range(200):
        case.beat(words_hi[index], words_lo[index], int(index == 0))
    case.reset(3)
    # the two release cycles ignore their inputs, the first cycle after them counts an error
    case.word(hi_valid=1, lo_valid=0)
    case.word(hi_valid=0, lo_valid=1)
    case.word(hi_valid=1, lo_valid=0)
    for index in range(206, model.BEATS):
        case.beat(words_hi[index], words_lo[index])
    case.wait_pending(first)
    row()
    row()
    catch_up()
    case.read_status(case.ring_now + 60)
    row()
    row()

    # ring reset at its minimum length while the segment is shifted out; the core runs on
    catch_up()
    case.ring_capture()
    case.ring_shift_in([0] * 78)
    for _ in range(3):
        case.ring_word(reset_n=0, shift=1, update=1, capture=1, serial_in=1, reset_delay=13)
    case.ring_word(shift=1, serial_in=1, reset_delay=13)
    case.ring_word(shift=1, serial_in=1)
    second = conveyor_set(case)
    case.ring_load(second)
    case.ring_update()
    row()
    case.wait_certain()
    row()
    case.wait_pending(second)
    row()
    row()
    catch_up()
    case.read_status(case.ring_now + 40)
    row()

    # both resets together, at their minimum lengths; the core then asks for the cleared shadow
    case.settle()
    catch_up()
    hi, lo = scene.row(next(numbers))
    words_hi, words_lo = pack_row(hi), pack_row(lo)
    for index in range(300):
        case.beat(words_hi[index], words_lo[index], int(index == 0))
    case.ring_idle_until(ring_cycle_at(core_time(case.now)))
    case.ring_reset(3, 31)
    case.ring_word(update=1, shift=1, serial_in=1)
    third = conveyor_set(case)
    case.ring_load(third)
    case.ring_update()
    case.idle_until(model.core_cycle_at(ring_time(case.ring_now - SEGMENT_BITS - 3)) + 1)
    case.reset(3)
    case.idle(2)
    row()
    case.wait_pending(Config(0))
    row()
    row()
    case.wait_pending(third)
    row()
    row()

    # a ring reset in each core cycle of a transfer to the core; the new set is chosen so that no pixel flags
    case.settle()
    quiet = Config.of(min_area=1)
    catch_up()
    case.ring_load(quiet)
    case.ring_update()
    case.wait_pending(quiet)
    row()
    for step in range(40):
        delay = 3 + (87 * step) // 10
        if delay % 40 < 2:
            delay += 2
        if delay % 40 > 38:
            delay -= 2
        target = conveyor_set(case, 8).replace(thickness_threshold=255, delay=1)
        update = max(case.ring_now + SEGMENT_BITS, ring_cycle_at(core_time(case.now)))
        case.configure_at(target, update)
        asserted = ring_time(update) + delay * 1000
        edge = (asserted - model.RING_OFFSET) // model.RING_PERIOD - 1
        case.ring_idle_until(edge + 1)
        case.ring_reset(3, (asserted - ring_time(edge)) // 1000)
        case.idle_until(model.core_cycle_at(asserted) + 1)
        case.wait_certain()
        start = case.now
        case.row(*random_pixels(case))
        case.ring_idle_until(max(case.ring_now + 1, ring_cycle_at(core_time(start)) + 1))
        case.ring_update()
        case.wait_certain()
        case.row(*random_pixels(case))
    case.settle()
    catch_up()
    case.read_status(case.ring_now + 40)
    case.idle(1500)
    case.wait_certain()
    row()
    row()
    case.finish()
    return case, None


def dots(case, mask, row, count, spacing=4):
    for column in case.random.sample(range(2, model.COLUMNS - 2, spacing), count):
        mask.dot(row, column)


def reads_between(case, first, last, gap=1):
    """Status reads back to back on the ring, clear of core resets."""
    resets = model.core_resets(case.core)
    cycle = first
    while ring_time(cycle + SEGMENT_BITS + 2) < core_time(last):
        time = ring_time(cycle)
        clear = all(not (asserted - model.STATUS_AGE <= time <= (released or 10 ** 15) + model.STATUS_START + 100000)
                    for asserted, released in resets)
        if clear:
            case.read_status(cycle)
            cycle = case.ring_now + gap
        else:
            cycle += 5


def status():
    case = Case("status", 20)
    config = DIRECT.replace(min_area=1)
    case.start(config)
    begin = case.now
    mask = Mask(40)
    for row in range(0, 8):
        dots(case, mask, row, 20)
        if row % 3 == 0:
            for column in case.random.sample(range(3, model.COLUMNS - 3, 9), 8):
                mask.dot(row + 1, column + 1)
    for column in range(0, 900, 3):
        mask.vertical(column, 10, 13)
    for row in range(17, 26):
        dots(case, mask, row, 25)
        for column in case.random.sample(range(3, model.COLUMNS - 3, 11), 10):
            mask.dot(row, column)
            mask.dot(row, column + 1)
    images = mask_rows(mask.cells)
    for number in range(26):
        case.row(*images[number])
        if number % 4 == 1:
            case.word(hi_valid=1)
            case.idle(2)
        if number % 5 == 2:
            case.word(lo_valid=1, hi_valid=1, lo_user=1)
    case.settle()
    case.reset(3)
    case.idle(2)
    case.wait_pending(config)
    second = Mask(16)
    for row in range(0, 12):
        dots(case, second, row, 30)
    for number, image in enumerate(mask_rows(second.cells)):
        case.row(*image)
        if number % 3 == 0:
            case.word(hi_valid=1, lo_valid=0)
    case.idle(3000)
    reads_between(case, ring_cycle_at(core_time(begin)) + 2, case.now)
    case.finish()
    return case, None


def random_mix():
    case = Case("random", 21)
    scene = Conveyor(case.numbers, 400, products=140, bodies=220)
    numbers = iter(range(400))
    current = conveyor_set(case, 6).replace(min_area=1)
    case.start(current)
    updates = 0

    def catch_up():
        case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now)) + 1))

    def ring_free():
        return case.ring_now <= ring_cycle_at(core_time(case.now)) + 1

    def image():
        kind = case.random.random()
        if kind < 0.75:
            return scene.row(next(numbers))
        mask = Mask(1)
        dots(case, mask, 0, case.random.randint(0, 40))
        return mask_rows(mask.cells)[0]

    def gaps():
        probability = case.random.choice([0, 0, 0, 0.05, 0.3, 0.7])
        return random_gaps(case, probability, case.random.choice([1, 2, 8, 40])) if probability else None

    for step in range(75):
        action = case.random.random()
        case.ready = 1 if case.random.random() < 0.7 else 0
        if 0.65 <= action < 0.9 and not ring_free():
            action = 0
        if action < 0.55 or step < 3:
            case.wait_certain()
            case.row(*image(), gaps=gaps())
            case.idle(case.random.choice([0, 0, 0, 1, 3, 20, 200]))
            continue
        if action < 0.65:
            # a protocol error of some kind
            hi, lo = (pack_row(part) for part in image())
            kind = case.random.randint(0, 5)
            length = case.random.randint(1, model.BEATS)
            case.wait_certain()
            for index in range(length):
                if kind == 0 and index == length // 2:
                    case.word(hi_valid=1, hi_data=hi[index])
                elif kind == 1 and index == length // 2:
                    case.word(hi_valid=1, lo_valid=1, hi_user=1, hi_data=hi[index], lo_data=lo[index])
                elif kind == 2 and index == length // 2:
                    case.idle()
                else:
                    case.beat(hi[index], lo[index], int(index == 0 and kind != 3))
            if kind == 4:
                case.wait_certain()
                case.row(*image())
                for index in range(case.random.randint(1, 5)):
                    case.beat(hi[index], lo[index])
            case.idle(case.random.randint(0, 30))
            continue
        if action < 0.75 and ring_free():
            current = conveyor_set(case, case.random.choice([3, 8, 15])).replace(min_area=1)
            catch_up()
            update = case.ring_now + SEGMENT_BITS + 1 + case.random.randint(0, 20)
            read = case.random.random() < 0.5 and case.capture_ok(update - SEGMENT_BITS - 1)
            case.configure_at(current, update, read=read)
            case.idle_until(model.core_cycle_at(ring_time(update - SEGMENT_BITS)) + 1)
            updates += 1
            continue
        if action < 0.85 and ring_free():
            catch_up()
            cycle = case.ring_now + case.random.randint(0, 10)
            if case.capture_ok(cycle):
                case.read_status(cycle)
                case.idle_until(model.core_cycle_at(ring_time(cycle)) + 1)
            continue
        if action < 0.9 and ring_free() and case.pending() is not UNCERTAIN:
            catch_up()
            case.ring_reset(case.random.randint(3, 6), case.random.randint(2, 38))
            case.ring_idle(40)
            current = conveyor_set(case, 8).replace(min_area=1)
            case.ring_load(current)
            case.ring_update()
            continue
        if action < 0.93:
            case.ready = 1
            case.settle()
            case.reset(case.random.randint(3, 12))
            case.idle(2)
            access = case.random.randint(0, 2)
            if access == 0:
                case.word(hi_valid=1)
            elif access == 1:
                case.row(*image())
            continue
        case.ready = 1
        case.idle(case.random.randint(100, 1000))
    case.ready = 1
    case.wait_certain()
    case.row(*image())
    case.wait_certain()
    case.row(*image())
    case.settle()
    case.idle(300)
    catch_up()
    case.read_status()
    case.finish()
    return case, None


def noisy_row(case):
    """Zeff codes 0 to 31 with a few from 64 up, and random thickness codes, under DIRECT."""
    zeff = case.numbers.integers(0, 32, model.COLUMNS)
    high = case.numbers.random(model.COLUMNS) < 0.02
    zeff = np.where(high, case.numbers.integers(64, 256, model.COLUMNS), zeff)
    return direct_row(zeff, case.numbers.integers(0, 300, model.COLUMNS))


def short_shapes(mask):
    # a line down column 1 across rows of 300 to 1 beats: result rows of fewer than 8 beats cut it
    mask.vertical(1, 3, 11)
    mask.dot(4, 16)
    mask.dot(5, 14)
    mask.dot(6, 12)
    mask.vertical(3, 6, 7)

    # neighbours at the end of the shorter of two result rows
    mask.dot(1, 1000)
    mask.dot(2, 999)
    mask.dot(1, 1003)
    mask.dot(14, 400)
    mask.dot(15, 399)
    mask.dot(16, 399)
    mask.dot(17, 400)
    mask.dot(17, 402)

    # a U whose arms merge on the last beat of a 300-beat result row, through the column beyond its end
    mask.vertical(588, 10, 11)
    mask.vertical(600, 10, 11)
    mask.horizontal(12, 589, 599)

    # a V that merges on the last beat of the row before the input stops
    mask.dot(18, 125)
    mask.dot(18, 127)
    mask.dot(19, 126)


# Row lengths of the second label sequence, and the rows that lose one beat at full rate
ROW_END_LENGTHS = (512, 512, 512, 512, 1, 512, 512, 300, 300, 1, 512, 512, 512, 511, 512, 512, 512, 512, 511, 512,
                   512, 7, 512, 8, 512, 9, 512, 512, 512, 512, 2, 512, 512)
ROW_END_LOST = {13: 200, 18: 511}
ROW_END_STOP = 30


def row_end_shapes(mask):
    # a U that merges on the last beat of a full result row and a run that ends earlier, both closing on a result
    # row of one beat that ends one cycle later
    mask.vertical(1012, 0, 1)
    mask.vertical(1023, 0, 1)
    mask.horizontal(2, 1012, 1023)
    mask.vertical(700, 0, 1)
    mask.horizontal(2, 700, 703)

    # a run that ends at the last columns of a 300-beat result row, then a result row of one beat
    mask.vertical(590, 5, 6)
    mask.horizontal(7, 590, 599)

    # the median at the end of a result row cut short by a lost beat in the newest row (rows 11 to 13):
    # with the entries past that row's end counted as zero, the pixel at (12, 1021) flags
    for row, column in ((11, 1020), (11, 1021), (11, 1022), (11, 1023), (12, 1020), (12, 1021), (12, 1022),
                        (12, 1023), (13, 1021)):
        mask.dot(row, column)

    # no north-east neighbour for the last pixel of a result row shortened by a lost beat, one further left
    mask.dot(16, 1022)
    mask.dot(17, 1021)
    mask.dot(16, 1016)
    mask.dot(17, 1017)

    # lines across result rows of 7, 8 and 9 beats: only the 7-beat rows cut them
    mask.vertical(5, 19, 28)
    mask.diagonal(19, 8, 10, 1)

    # a blob in the 2-beat result row before the input stops, whose results wait for the next row start
    mask.dot(28, 2)
    mask.dot(29, 3)
    mask.dot(30, 2)


ROW_END_FLAGGED = ((2, 1023), (2, 703), (7, 599), (12, 1021), (16, 1022), (17, 1021), (29, 3))


def lost_beat_row(case, image, length, lost):
    """A row that lost one beat at full rate: an idle cycle in its place and the next row start right after."""
    gaps = np.zeros(model.BEATS, dtype=np.int64)
    gaps[lost] = 1
    case.row(*image, gaps=gaps, beats=length)


def configure_now(case, config, lead=40):
    """Load config from now on the ring and return the core cycle of its update."""
    update = max(case.ring_now, ring_cycle_at(core_time(case.now + lead))) + SEGMENT_BITS
    case.configure_at(config, update)
    return model.core_cycle_at(ring_time(update))


def carried(expected, start):
    return next(row.config for row in expected.epochs[0].rows if row.start == start)


def short_rows():
    case = Case("short_rows", 23)
    first = DIRECT.replace(delay=1, shift=5, zeff_threshold=40, min_area=0)
    second = DIRECT.replace(delay=0, shift=-7, zeff_threshold=50, thickness_threshold=40, min_area=0)
    case.start(first)
    carriers = []

    # rows of every length back to back at full rate, with a new set in the middle of the long row after the single beat
    lengths = (512, 512, 511, 500, 300, 9, 8, 7, 2, 1, 512, 3, 1, 4, 512, 512)
    for number, length in enumerate(lengths):
        if number == 10:
            case.configure_at(second, ring_cycle_at(core_time(case.now + 100)))
        case.row(*noisy_row(case), beats=length)
    case.settle()

    # one beat lost at full rate with a +8 shift and delay 1: lo columns past the hi row's end are zero
    lost = DIRECT.replace(delay=1, shift=8, zeff_threshold=30, min_area=0)
    configure_now(case, lost)
    case.wait_pending(lost)
    for number in range(7):
        if number in (1, 4):
            lost_beat_row(case, noisy_row(case), model.BEATS - 1, 97 if number == 1 else 511)
        else:
            case.row(*noisy_row(case))
    case.settle()

    # labels across short rows, and a short row as the last row before the input stops
    labels = DIRECT.replace(min_area=0)
    configure_now(case, labels, 0)
    case.wait_pending(labels)
    mask = Mask(22)
    short_shapes(mask)
    label_lengths = (512, 512, 511, 500, 300, 9, 8, 7, 2, 1, 512, 512, 512, 300, 512, 512, 200, 512, 512, 64, 512, 512)
    masks = mask_rows(mask.cells)
    label_start = case.now
    for number, length in enumerate(label_lengths):
        if number == 20:
            case.idle(600)
        case.row(*masks[number], beats=length)
    case.settle()

    # row ends one cycle apart, the median and labels at a lost beat, 7, 8 and 9 beats, a 2-beat row before a stop
    ends = Mask(len(ROW_END_LENGTHS))
    row_end_shapes(ends)
    images = mask_rows(ends.cells)
    ends_start = case.now
    for number, length in enumerate(ROW_END_LENGTHS):
        if number == ROW_END_STOP + 1:
            case.idle(600)
        if number in ROW_END_LOST:
            lost_beat_row(case, images[number], length, ROW_END_LOST[number])
        else:
            case.row(*images[number], beats=length)
    case.settle()

    # 150 blobs close on a one-beat result row, then single-beat rows with dots keep the closure scan short of cycles
    dots = Mask(2)
    for column in range(2, 900, 6):
        dots.dot(0, column)
    images = mask_rows(dots.cells)
    case.row(*images[0])
    case.row(*images[1])
    pattern = (1, 2, 1, 1, 3, 1, 2, 1, 1, 1, 4, 1, 2, 1, 1, 3, 1, 1, 2, 1, 1, 1, 2, 1, 8, 1, 1, 2, 1, 1)
    for number, length in enumerate(pattern):
        line = Mask(1)
        if number % 3 == 0:
            line.dot(0, number % (2 * length))
        case.row(*mask_rows(line.cells)[0], beats=length)
    for _ in range(3):
        case.row(*noisy_row(case))
    case.settle()

    # A new set becomes pending during a chain of 2-beat rows, some starting 20 cycles after the one before. None of
    # them takes it, since E(r, 4) of a 2-beat row lies after the next row start. After an 8-beat row, a row that starts
    # 19 edges after its E(r, 4) keeps the old set, and the row 20 edges after the next one's E(r, 4) takes it.
    old = case.pending()
    new = DIRECT.replace(c0=700, delay=0, shift=-2, zeff_threshold=30, thickness_threshold=20, min_area=0)
    update = configure_now(case, new, 0)
    case.row(*noisy_row(case))
    spacings = (20, 20, 30, 21, 25, 20, 60, 20, 40, 20, 20, 200, 20, 33, 20, 20, 90, 20, 20, 20)
    chain = case.now
    for spacing in spacings:
        start = case.now
        case.row(*noisy_row(case), beats=2)
        carriers.append((start, old))
        case.idle_until(start + spacing)
    if case.pending(chain) != old or case.pending() != new or not chain < update < case.now - 100:
        raise model.ModelError(f"{case.name}: the new set does not become pending during the 2-beat chain")
    eight = case.now
    case.row(*noisy_row(case), beats=8)
    case.idle_until(eight + 4 + model.SET_HOLD - 1)
    later = case.now
    case.row(*noisy_row(case), beats=8)
    carriers += [(eight, old), (later, old)]
    case.idle_until(later + 4 + model.SET_HOLD)
    carriers.append((case.now, new))
    case.row(*noisy_row(case))
    case.row(*noisy_row(case))
    case.settle()

    # Result rows of 2 and 1, 1 and 1, 2 and 2, and 1 and 1 beats begin on consecutive cycles with thresholds that
    # alternate. Each long row carries the set before, and the short row after it takes the next one.
    sets = (DIRECT.replace(zeff_threshold=40, thickness_threshold=10, min_area=0),
            DIRECT.replace(zeff_threshold=10, thickness_threshold=60, min_area=0))
    configure_now(case, sets[0], 0)
    case.wait_pending(sets[0])
    case.idle(700)
    threshold_rows = []
    for number, (length_a, length_b) in enumerate(((2, 1), (1, 1), (2, 2), (1, 2))):
        start = case.now
        case.configure_at(sets[(number + 1) % 2], ring_cycle_at(core_time(start + 200)))
        carriers.append((start, sets[number % 2]))
        threshold_rows.append((start, sets[(number + 1) % 2]))
        case.row(*threshold_row(case))
        carriers.append((case.now, sets[(number + 1) % 2]))
        case.row(*threshold_row(case), beats=length_a)
        case.row(*threshold_row(case), beats=length_b)
        case.row(*threshold_row(case))
        case.idle(300)
    case.row(*dark_row(case))
    case.row(*dark_row(case))
    case.settle()
    case.read_status(max(case.ring_now, ring_cycle_at(core_time(case.now))) + 2)
    case.idle_until(model.core_cycle_at(ring_time(case.ring_now - SEGMENT_BITS)) + 20)

    # A set that 2-beat rows have kept waits across a core reset, and the first row start after the reset takes it,
    # a short row's included. The rows before the reset give no flags, so no record is cut.
    kept = case.pending()
    final = DIRECT.replace(delay=1, shift=-3, c0=800, min_area=0)
    update = configure_now(case, final, 0)
    case.row(*dark_row(case))
    while case.now < update + 200:
        start = case.now
        case.row(*dark_row(case), beats=2)
        carriers.append((start, kept))
        case.idle_until(start + 25)
    case.reset(3)
    case.idle(2)
    case.wait_pending(final)
    after_reset = case.now
    for length in (5, 12, 512, 512):
        case.row(*noisy_row(case), beats=length)
    case.finish()

    def check(case, expected):
        epoch = expected.epochs[0]
        results = expected.results[0]
        begin = next(index for index, row in enumerate(epoch.rows) if row.start == label_start)
        for offset, result in enumerate(results[begin:begin + len(label_lengths) - 1]):
            wanted = mask.cells[offset][:2 * result.length]
            if not np.array_equal(result.flags[:2 * result.length], wanted) or result.flags[2 * result.length:].any():
                raise model.ModelError(f"{case.name}: label row {offset} flags differ from the mask")
        begin = next(index for index, row in enumerate(epoch.rows) if row.start == ends_start)
        lengths_seen = [len(row.cycles) for row in epoch.rows[begin:begin + len(ROW_END_LENGTHS)]]
        if lengths_seen != list(ROW_END_LENGTHS):
            raise model.ModelError(f"{case.name}: row end rows have lengths {lengths_seen}")
        for row, column in ROW_END_FLAGGED:
            if not results[begin + row].flags[column]:
                raise model.ModelError(f"{case.name}: row end pixel ({row}, {column}) does not flag")
        for start, config in carriers:
            if carried(expected, start) != config:
                raise model.ModelError(f"{case.name}: the row at cycle {start} does not carry {config}")
        if expected.epochs[1].rows[0].start != after_reset or expected.epochs[1].rows[0].config != final:
            raise model.ModelError(f"{case.name}: the first row after the core reset does not carry the waiting set")

        # each threshold row's flags would differ under the other set, and its result row meets the next one
        for start, other in threshold_rows:
            index = next(index for index, row in enumerate(epoch.rows) if row.start == start)
            for result, swap in ((results[index], other), (results[index + 1], results[index].config)):
                thickness, zeff, median = result.codes
                width = 2 * result.length
                if np.array_equal(model.detect(zeff, median, thickness, swap)[:width], result.flags[:width]):
                    raise model.ModelError(f"{case.name}: result row {result.number} flags do not tell the sets apart")
            if results[index + 1].cycles[0] != results[index].cycles[-1] + 1:
                raise model.ModelError(f"{case.name}: result rows {index} and {index + 1} do not meet")
    return case, check


def dark_row(case):
    """Zeff code 0 everywhere, so no pixel flags, and thickness codes that show the coefficients."""
    return np.zeros(model.COLUMNS, dtype=np.int64), case.numbers.integers(0, 300, model.COLUMNS)


def threshold_row(case):
    """Column 1 flags only under a Zeff threshold of 10, column 3 only under a thickness threshold of 10."""
    zeff = case.numbers.integers(15, 25, model.COLUMNS)
    thickness = np.full(model.COLUMNS, 100)
    zeff[:4] = (20, 45, 20, 61)
    thickness[2:4] = 50
    return direct_row(zeff, thickness)


def ratio():
    case = Case("ratio", 24)
    sets = [DIRECT.replace(delay=index % 2, shift=3 - 2 * index, zeff_threshold=30 + 4 * index,
                           thickness_threshold=20 + 10 * index, min_area=0) for index in range(8)]
    case.start(sets[0])

    def catch_up():
        case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now)) + 1))

    def row(length=model.BEATS):
        case.row(*noisy_row(case), beats=length)

    # each row starts as soon as its set must be pending
    for config in sets[1:4]:
        catch_up()
        case.ring_configure(config)
        case.wait_pending(config)
        row()
        case.word(hi_valid=1)

    # a second update four ring cycles after the first, while its transfer is open
    last = sets[4]
    stream = [case.random.randint(0, 1) for _ in range(4)] + config_bits(last)
    catch_up()
    case.ring_shift_in(stream[:SEGMENT_BITS])
    case.ring_update()
    case.ring_shift_in(stream[SEGMENT_BITS:])
    case.ring_update()
    case.wait_certain()
    case.wait_pending(last)
    row()
    row()

    # a core reset in the middle of a row; the shadow is sent again
    case.settle()
    row(300)
    case.reset(3)
    case.idle(2)
    case.wait_pending(last)
    row()

    # a ring reset, then a new set shifted into the cleared segment
    catch_up()
    case.ring_reset(3, 17)
    case.ring_idle(2)
    case.ring_configure(sets[5])
    case.wait_pending(sets[5])
    row()
    case.word(lo_valid=1)
    row()
    case.idle(model.core_cycle_at(model.STATUS_START) + 10)

    # status reads back to back while errors are counted and blobs close
    catch_up()
    begin = case.now
    for number in range(4):
        mask = Mask(1)
        dots(case, mask, 0, 30 + 10 * number)
        case.row(*mask_rows(mask.cells)[0])
        case.word(hi_valid=1, lo_valid=0)
        case.word(hi_valid=1, lo_valid=1, hi_user=1, lo_user=0)
    row()
    case.settle()
    reads_between(case, max(case.ring_now, ring_cycle_at(core_time(begin))), case.now)
    case.finish(400)
    return case, None


ratio.core_period = 50000


# CASES FOR THE CLOCK GATE AND SRAM ENABLE REVIEW

def collisions():
    case = Case("collisions", 25)
    config = DIRECT.replace(delay=1, shift=0, min_area=0)
    case.start(config)
    used = []

    def row(length):
        # thickness codes show the lo pixels paired from the row before, and columns 0 and 1 differ from every
        # earlier row's, so a word read from the macro instead of the write in flight gives other codes
        zeff = case.numbers.integers(0, 32, model.COLUMNS)
        low = case.numbers.integers(1, 256, model.COLUMNS)
        while (low[0], low[1]) in used or low[0] == low[1]:
            low[:2] = case.numbers.integers(1, 256, 2)
        used.append((low[0], low[1]))
        case.row(np.clip(4 * zeff, 0, 4095), low, beats=length)

    # one-beat rows back to back: each next row reads word 0 in the cycle in which it is written
    lengths = (512, 1, 1, 512, 512, 300, 1, 1, 1, 64, 512, 1, 1, 2, 512)
    starts = []
    for length in lengths:
        starts.append(case.now)
        row(length)
    case.finish()

    def check(case, expected):
        rows = expected.epochs[0].rows
        if [len(row.cycles) for row in rows] != list(lengths) or [row.start for row in rows] != starts:
            raise model.ModelError(f"{case.name}: rows are not the planned lengths at full rate")
        for first, second in zip(rows, rows[1:]):
            if len(first.cycles) == 1 and second.start != first.start + 1:
                raise model.ModelError(f"{case.name}: the row after a one-beat row does not start in the next cycle")
    return case, check


def overhang():
    case = Case("overhang", 27)
    config = DIRECT.replace(min_area=0)
    case.start(config)
    rows = [case.numbers.integers(20, 31, model.COLUMNS) for _ in range(7)]
    thickness = np.full(model.COLUMNS, 100)

    # Result beat 99 of the 100-beat row 2: its window holds columns 200 and 201 of row 1, which lie past the
    # centre row's end but inside the row above. Row 1's Zeff rises there, and those two entries keep the median
    # of column 199 at 90, so its flag stays low. Taken as padding, or as the beat before them, they make the
    # median 10 and the pixel flags.
    rows[1][197:202] = (10, 10, 10, 200, 200)
    rows[2][197:200] = (90, 90, 100)
    rows[3][197:202] = (10, 10, 90, 90, 90)
    # The same for lane 0: column 600 of the 301-beat row 4, with column 602 of row 3 past its end.
    rows[3][598:603] = (90, 90, 10, 90, 200)
    rows[4][598:602] = (90, 90, 100, 90)
    rows[5][598:603] = 10
    lengths = (512, 512, 100, 512, 301, 512, 512)
    for zeff, length in zip(rows, lengths):
        case.row(*direct_row(zeff, thickness), beats=length)
    case.finish()

    def check(case, expected):
        results = expected.results[0]
        for number, column in ((2, 199), (4, 600)):
            result = results[number]
            end = 2 * result.length
            if end != 2 * lengths[number] or column not in (end - 1, end - 2):
                raise model.ModelError(f"{case.name}: column {column} is not in the last result beat of row {number}")
            thickness_codes, zeff, median = result.codes
            above = results[number - 1].codes[1]
            newest = results[number + 1].codes[1]
            padded = np.where(np.arange(model.COLUMNS) < end, above, 0)
            held = np.concatenate([above[:end], above[end - 2:end], above[end + 2:]])
            for other in (padded, held):
                flags = model.detect(zeff, model.medians(other, zeff, newest), thickness_codes, result.config)
                if result.flags[column] or not flags[column] or median[column] != 90:
                    raise model.ModelError(f"{case.name}: the entries past row {number}'s end do not decide "
                                           f"column {column}")
    return case, check


def features():
    case = Case("features", 28)
    case.start(DIRECT.replace(min_area=0))
    mask = Mask(13)

    # One blob holds a full row and then the first and last columns of every row below it, so its last run of one
    # row and its first run of the next are written to M4 back to back. A dot of another label on the next row's
    # second, third, fourth or fifth beat ends that first run one to four cycles after the row end's write. The
    # row below the full one has no dot, since the full row would hold its median high.
    mask.horizontal(1, 0, model.COLUMNS - 1)
    mask.dot(2, 0)
    mask.dot(2, model.COLUMNS - 1)
    ladder = (((0,), 2), ((0,), 6), ((0, 1), 3), ((0, 1), 7), ((0,), 4), ((0,), 8), ((0, 1), 5), ((0,), 9))
    for offset, (columns, dot) in enumerate(ladder):
        row = 3 + offset
        for column in columns:
            mask.dot(row, column)
        mask.dot(row, model.COLUMNS - 1)
        mask.dot(row, dot)
    for hi, lo in mask_rows(mask.cells):
        case.row(hi, lo)
    case.finish()

    def check(case, expected):
        check_flags(case, expected, mask.cells[:-1])
        areas = sorted(record.fields & 0xFFF for record in expected.records)
        ladder_area = model.COLUMNS + 2 + sum(len(columns) + 1 for columns, _ in ladder)
        if areas != [1] * len(ladder) + [ladder_area]:
            raise model.ModelError(f"{case.name}: records of areas {areas}")
    return case, check


def handshake():
    case = Case("handshake", 26)
    case.start(DIRECT.replace(min_area=0))
    trials = []

    def catch_up():
        case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now)) + 1))

    def row(length):
        case.row(*noisy_row(case), beats=length)

    row(16)
    row(16)
    for trial in range(5):
        # The segment holds one set, and one shift later another. The first update is sent at once; the second
        # lands in the ring cycle after the request rises, while the core still waits for the request. The first
        # update comes 3, 13, 23, 33 and 43 ns after a core edge in turn.
        later = DIRECT.replace(c0=200 + 150 * trial, zeff_threshold=20 + trial, thickness_threshold=10, min_area=0)
        stream = [trial % 2] + config_bits(later)[:SEGMENT_BITS - 1]
        earlier = Config(sum(bit << position for position, bit in enumerate(stream[:model.CONFIG_BITS])))
        case.idle(40)
        catch_up()
        while ring_time(case.ring_now + SEGMENT_BITS) // 1000 % 50 != 3 + 10 * trial:
            case.ring_idle()
        case.ring_shift_in(stream)
        case.ring_update()
        case.ring_shift_in([0])
        case.ring_update()

        # a row that starts while only the first set can be pending, and a row that keeps its set
        case.wait_pending(earlier)
        trials.append((case.now, earlier, later))
        row(8)
        kept = case.now
        row(8)
        case.idle_until(kept + 4 + model.SET_HOLD)
        case.wait_pending(later)
        row(16)
        row(16)
    case.finish(400)

    def check(case, expected):
        epoch = expected.epochs[0]
        for start, earlier, later in trials:
            index = next(index for index, row in enumerate(epoch.rows) if row.start == start)
            if epoch.rows[index].config != earlier or epoch.rows[index + 2].config != later:
                raise model.ModelError(f"{case.name}: the rows at cycle {start} do not carry the two sets in turn")
            swapped = copy.deepcopy(epoch)
            swapped.rows[index].config = later
            other = model.compute_results(swapped, {}, len(case.core))[index]
            if other.words == expected.results[0][index].words:
                raise model.ModelError(f"{case.name}: the row at cycle {start} gives the same results with either set")
    return case, check


handshake.core_period = 50000
handshake.transfer_floor = True


def reset_word0():
    case = Case("reset_word0", 41)
    config = DIRECT.replace(min_area=0)
    case.start(config)

    # Before the reset: four lines take labels 1 to 4, and a dot in column 0 of the last result row takes label 5,
    # so that M3 word 0 names label 5 when the core reset comes.
    before = Mask(4)
    for column in (100, 200, 300, 400):
        before.vertical(column, 0, 2)
    before.dot(2, 0)
    for hi, lo in mask_rows(before.cells):
        case.row(hi, lo)
    case.idle(100)
    case.reset(3)
    case.wait_pending(config)

    # After it: the first result row has no flag in word 0, and the second a dot in column 0 that must start a new
    # blob of its own.
    after = Mask(4)
    after.dot(1, 0)
    for hi, lo in mask_rows(after.cells):
        case.row(hi, lo)
    case.finish()

    def check(case, expected):
        check_flags(case, expected, before.cells[:-1], epoch=0)
        check_flags(case, expected, after.cells[:-1], epoch=1)
        areas = sorted(record.fields & 0xFFF for record in expected.records)
        if areas != [1]:
            raise model.ModelError(f"{case.name}: records of areas {areas}")
    return case, check


# A hi pixel of 1,600 with lo 0 gives Zeff code 200 and thickness code 100 under BRIGHT, and 0 gives codes 0, so
# exactly the pixels of a mask flag.
BRIGHT = Config.of(c1=64, a1=1, b2=64, zeff_threshold=50, thickness_threshold=10)


def bright_rows(mask):
    low = np.zeros(model.COLUMNS, dtype=np.int64)
    return [(np.where(line, 1600, 0), low) for line in mask]


def teeth(mask):
    # Ten lines with a tooth on every third row, which takes a label of its own and merges into its line on the
    # next row, and from row 100 a two-pixel blob on every fourth row
    for column in range(40, 401, 40):
        mask.vertical(column, 0, 239)
        for row in range(0, 238, 3):
            mask.dot(row, column - 2)
            mask.dot(row + 1, column - 1)
    for row in range(100, 240, 4):
        mask.horizontal(row, 924 + row % 40, 925 + row % 40)


def wire(mask, right, rows):
    # Three pixels wide and three columns further left on every row, so each row's first pixel takes a new label,
    # which the row's third pixel merges into the wire through its north-east neighbour
    for row in range(rows):
        mask.horizontal(row, right - 2 - 3 * row, right - 3 * row)


def wire_blobs(mask, right, rows, step):
    # two-pixel blobs on every step-th row, in the half of the row that the wire has left
    for row in range(step // 2, rows, step):
        first = 20 + row % 64 if right - 2 - 3 * row > model.COLUMNS // 2 else model.COLUMNS - 40 - row % 64
        mask.horizontal(row, first, first + 1)


def merges():
    case = Case("merges", 61)
    case.start(BRIGHT)

    comb = Mask(243)
    teeth(comb)
    for hi, lo in bright_rows(comb.cells):
        case.row(hi, lo)
    case.read_status(ring_cycle_at(core_time(case.now + 1200)))
    case.idle(1500)

    line = Mask(340)
    wire(line, model.COLUMNS - 4, 337)
    wire_blobs(line, model.COLUMNS - 4, 337, 8)
    for hi, lo in bright_rows(line.cells):
        case.row(hi, lo)
    case.read_status(ring_cycle_at(core_time(case.now + 1200)))
    case.finish()

    def check(case, expected):
        check_flags(case, expected, comb.cells[:-1])
        check_flags(case, expected, line.cells[:-1], first=len(comb.cells))
        shapes = [(400, column - 2, column) for column in range(40, 401, 40)]
        shapes += [(2, 924 + row % 40, 925 + row % 40) for row in range(100, 240, 4)]
        shapes += [(1011, 10, 1020)]
        for row in range(4, 337, 8):
            first = 20 + row % 64 if row <= 168 else 984 - row % 64
            shapes.append((2, first, first + 1))
        got = [(record.fields & 0xFFF, (record.fields >> 12) & 0x3FF, record.fields >> 22) for record in expected.records]
        if sorted(got) != sorted(shapes):
            raise model.ModelError(f"{case.name}: records differ from the shapes")
        if any(expected.lost.values()):
            raise model.ModelError(f"{case.name}: labels lost")
    return case, check


def record_list(expected):
    """Area, first and last column of every record, sorted, in the level's record layout."""
    width = model.LEVEL.column_bits
    return sorted((record.fields & 0xFFF, (record.fields >> 12) & ((1 << width) - 1), record.fields >> (12 + width))
                  for record in expected.records)


def fold_reuse():
    case = Case("fold_reuse", 63)
    case.start(BRIGHT.replace(min_area=6))

    # Lines hold labels 1 to 173, so the tooth on the last one takes label 174 and merges into that line on the next
    # row. Its fold gives 174 back on row 4, and the segment on row 5 is the next new blob, so it takes 174 again
    # while 174 is still the label that the last fold gave back. Only the line with the tooth and the segment are
    # above min_area.
    mask = Mask(8)
    lines = 173
    for index in range(lines):
        mask.vertical(3 * index + 1, 0, 5)
    right = 3 * (lines - 1) + 1
    mask.dot(1, right + 2)
    mask.dot(2, right + 1)
    mask.horizontal(5, 900, 907)
    for hi, lo in bright_rows(mask.cells):
        case.row(hi, lo)
    case.finish()

    def check(case, expected):
        check_flags(case, expected, mask.cells[:-1])
        if record_list(expected) != [(8, right, right + 2), (8, 900, 907)]:
            raise model.ModelError(f"{case.name}: records differ from the shapes")
        if any(expected.lost.values()):
            raise model.ModelError(f"{case.name}: labels lost")
    return case, check


def merge_release():
    case = Case("merge_release", 64)
    case.start(BRIGHT)
    mask = Mask(6)

    # V shapes on the right that close at the end of result row 2, each a group of two labels, so the scan releases
    # one group after another during result row 3
    closing = 50
    for index in range(closing):
        column = 1020 - 6 * (closing - index)
        mask.dot(0, column)
        mask.dot(0, column + 2)
        mask.dot(1, column + 1)

    # V shapes on the left, each with its merged arm, that a line on row 3 merges one after another while the
    # scan releases. At an even spacing the scan falls into step with the merges and is never ready to release in a
    # merge cycle, so the spacing varies.
    merging = 60
    column = 1
    for index in range(merging):
        mask.dot(0, column)
        mask.dot(0, column + 2)
        mask.dot(1, column + 1)
        mask.dot(2, column + 1)
        last = column
        column += case.random.choice((6, 7, 8))
    mask.horizontal(3, 0, last + 2)

    for hi, lo in bright_rows(mask.cells):
        case.row(hi, lo)
    case.finish()

    def check(case, expected):
        check_flags(case, expected, mask.cells[:-1])
        shapes = [(3, 1020 - 6 * (closing - index), 1022 - 6 * (closing - index)) for index in range(closing)]
        shapes += [(4 * merging + last + 3, 0, last + 2)]
        if record_list(expected) != sorted(shapes):
            raise model.ModelError(f"{case.name}: records differ from the shapes")
        if any(expected.lost.values()):
            raise model.ModelError(f"{case.name}: labels lost")
    return case, check


def fold_timing():
    """Folds that meet a row end, a merge of their survivor, a pending update, the judging scan and a core reset.

    The parts run on rows of 16 beats. In each part a label merges into a line and is ready to fold once the result
    row after the merge row has ended. With the sweep on the line's label, the fold starts two cycles after that row
    end in the labeling unit, reads one cycle later and sends the entry three cycles after the read. Where the sweep
    stands at the start of a part follows from the parts before it, so the parts keep their order.
    """
    case = Case("fold_timing", 65)
    case.start(BRIGHT)
    width = 16

    def part(mask, lengths, gaps=None):
        for number, (hi, lo) in enumerate(bright_rows(mask.cells)):
            case.idle((gaps or {}).get(number, 0))
            case.row(hi, lo, beats=lengths[number])

    def tooth(mask, column):
        mask.vertical(column, 0, 3)
        mask.dot(1, column + 3)
        mask.horizontal(2, column, column + 3)

    # Core reset during a fold. Result row 3 ends in the labeling unit seven cycles after its last beat leaves, so a
    # reset 12 cycles after that beat falls while the fold's read is in flight. The line is still open, so no record
    # is cut.
    reset = Mask(7)
    tooth(reset, 20)
    reset.vertical(20, 4, 6)
    part(reset, [width] * 7)
    ends = model.simulate(case.core, case.ring, strict=False).results[0]
    case.idle_until(ends[3].cycles[-1] + 12)
    case.reset(3)
    case.wait_pending(BRIGHT)

    # Fold dropped by the scan. Result row 4 has two beats, so the line closes in the cycle in which the fold starts,
    # and the scan takes over before the read. Result row 6 follows right after the line's group has been given back,
    # and its dots take the labels of the line and the tooth again.
    drop = Mask(11)
    tooth(drop, 20)
    for column in range(2, 13, 2):
        drop.dot(6, column)
    part(drop, [width] * 5 + [2, 8, width, 8, 8, 8])

    # Fold that waits for a pending update. A blob spans columns 0 to 31 on row 0, and a line at column 27 merges
    # into it on the last beat of result row 4, so the run of the merged label is still in the update pipeline
    # when the one-beat result row 5 ends and the fold starts. Result rows 5 and 6 are one beat long and so are not
    # linked, and the gap before row 8 holds the end of result row 6, which closes the blob, until the cycle in which
    # the fold sends the entry.
    busy = Mask(12)
    busy.horizontal(0, 0, 31)
    busy.vertical(0, 1, 5)
    busy.vertical(31, 1, 3)
    busy.vertical(27, 2, 4)
    busy.horizontal(4, 27, 30)
    part(busy, [width] * 6 + [1, 1, width, 8, 8, 8], gaps={8: 6})

    # Fold into a survivor that has not written its entry yet. A line at column 28 holds label 1, a dot at column 0
    # takes label 2 and closes, and on result row 5 a new blob at column 0 takes label 2 again and merges the line at
    # column 4 on its second beat. The sweep stands on label 1 and passes label 2 only after that merge, so the fold of
    # the tooth's label goes to label 2 while the new blob's first run is still open.
    fresh = Mask(10)
    fresh.vertical(28, 0, 4)
    fresh.dot(1, 0)
    fresh.vertical(4, 1, 4)
    fresh.dot(2, 7)
    fresh.horizontal(3, 4, 6)
    fresh.horizontal(5, 0, 3)
    part(fresh, [width] * 7 + [8, 8, 8])

    # Survivor merged during its fold. Lines at columns 8 and 26 with their teeth take labels 3 and 5, lines at columns
    # 0 and 14 labels 1 and 4, and a dot at column 2 label 2, and the sweep stands on label 3. On result row 4 a bridge
    # from column 0 merges the line at column 8 while the first fold is in progress, and a bridge from column 14 merges
    # the line at column 26 in the cycle in which the second fold sends its entry.
    merging = Mask(9)
    merging.vertical(0, 0, 3)
    merging.dot(0, 2)
    tooth(merging, 8)
    merging.vertical(14, 0, 3)
    tooth(merging, 26)
    merging.horizontal(4, 0, 7)
    merging.horizontal(4, 14, 25)
    part(merging, [width] * 6 + [8, 8, 8])
    case.finish()

    def check(case, expected):
        check_flags(case, expected, reset.cells[:5])
        first = 0
        for mask in (drop, busy, fresh, merging):
            rows = mask.cells if mask is not merging else mask.cells[:-1]
            check_flags(case, expected, rows, epoch=1, first=first)
            first += len(mask.cells)
        shapes = [(8, 20, 23)] + [(1, column, column) for column in range(2, 13, 2)]
        shapes += [(46, 0, 31), (5, 28, 28), (1, 0, 0), (11, 0, 7), (1, 2, 2), (20, 0, 11), (24, 14, 29)]
        if record_list(expected) != sorted(shapes) or any(record.epoch != 1 for record in expected.records):
            raise model.ModelError(f"{case.name}: records differ from the shapes")
        if any(expected.lost.values()):
            raise model.ModelError(f"{case.name}: labels lost")
    return case, check


BUILDERS = [workload, gaps, coreg, arith, labels, pressure, reuse, config, protocol, resets, status, random_mix,
            short_rows, ratio, workload_130, collisions, overhang, features, handshake, reset_word0, merges,
            fold_reuse, merge_release, fold_timing]


# CASES OF THE 2,048-PIXEL LEVEL

def workload_2048():
    case = Case("workload", 51)
    case.figure = True
    case.start(CONVEYOR)
    scene = Conveyor(case.numbers, 24, products=9, bodies=20, shift=3)
    for number in range(24):
        case.row(*scene.row(number))
    case.finish()
    return case, None


def record_set(expected):
    width = model.LEVEL.column_bits
    return {(record.fields & 0xFFF, (record.fields >> 12) & ((1 << width) - 1), record.fields >> (12 + width))
            for record in expected.records}


def column_shapes(mask):
    # the two lanes of beats 511 and 512 in one blob, and column 1024 alone
    mask.vertical(1023, 1, 4)
    mask.vertical(1024, 1, 4)
    mask.dot(2, 1030)

    # links across the word boundary to the north-east and to the north-west
    mask.diagonal(7, 1019, 8, 1)
    mask.diagonal(7, 1032, 8, -1)

    # the first and last columns of the row
    mask.horizontal(1, 0, 2)
    mask.vertical(2047, 1, 3)
    mask.horizontal(4, 2045, 2047)
    mask.horizontal(9, 1500, 1502)
    mask.dot(10, 1501)

    # a run across a whole row, alone
    mask.horizontal(17, 0, model.COLUMNS - 1)

    # three whole rows joined at column 2047, above the 4095-pixel limit
    for row in (21, 24, 27):
        mask.horizontal(row, 0, model.COLUMNS - 1)
    mask.vertical(model.COLUMNS - 1, 21, 27)

    # a run from column 1023 to the end, and one that ends at column 1024
    mask.horizontal(31, 1023, model.COLUMNS - 1)
    mask.horizontal(34, 3, 1024)


COLUMN_RECORDS = {(8, 1023, 1024), (1, 1030, 1030), (3, 0, 2), (6, 2045, 2047), (4, 1500, 1502),
                  (2048, 0, 2047), (4095, 0, 2047), (1025, 1023, 2047), (1022, 3, 1024)}


def median_edges(case):
    """Zeff codes 0 to 63 with high codes near columns 0, 1023, 1024 and 2047, so flags there depend on the median."""
    zeff = case.numbers.integers(0, 64, model.COLUMNS)
    for first in (0, 1021, model.COLUMNS - 3):
        width = 3 if first != 1021 else 5
        zeff[first:first + width] = case.numbers.integers(40, 256, width)
    return direct_row(zeff, np.full(model.COLUMNS, 100))


def merge_rows(case):
    """The merge shapes of the 1,024-pixel cases: merges at every label up to 240, and releases while merging."""
    mask = Mask(42)
    label_shapes(mask)
    label_waves(mask, 34)
    for hi, lo in mask_rows(mask.cells):
        case.row(hi, lo)

    mask = Mask(40)
    high_merge(mask, 1)
    last_free(mask, 6, 177)
    last_free(mask, 17, 174)
    merging = 28
    merge_while_releasing(mask, merging)
    for column in range(1, 600, 3):
        mask.dot(35, column)
    starts = []
    for hi, lo in mask_rows(mask.cells):
        starts.append(case.now)
        case.row(hi, lo)
    case.idle(2500)

    # the queue fills as the V shapes close and then takes a record at random cycles while the line merges
    closing = starts[merging + 3] + model.BEATS - 1 + model.SPAN + model.LATENCY
    for cycle in range(closing - 4, closing + 60):
        case.core[cycle].ready = 0
    for cycle in range(closing + 60, closing + 300):
        case.core[cycle].ready = int(case.random.random() < 0.1)


def columns_2048():
    case = Case("columns", 52)
    case.start(DIRECT.replace(min_area=0))
    mask = Mask(38)
    column_shapes(mask)
    for hi, lo in mask_rows(mask.cells):
        case.row(hi, lo)
    for _ in range(6):
        case.row(*median_edges(case))
    case.row(*direct_row(np.zeros(model.COLUMNS), np.zeros(model.COLUMNS)))
    merge_rows(case)
    case.finish()

    def check(case, expected):
        check_flags(case, expected, mask.cells[:-1])
        missing = COLUMN_RECORDS - record_set(expected)
        if missing:
            raise model.ModelError(f"{case.name}: no records {sorted(missing)}")
        results = expected.results[0][len(mask.cells):len(mask.cells) + 5]
        for column in (0, 1023, 1024, 2047):
            if not any(result.flags[column] for result in results):
                raise model.ModelError(f"{case.name}: no flag at column {column} in the median rows")
    return case, check


def shifts_2048():
    case = Case("shifts", 53)
    base = Config.of(c0=1024, a1=1, b2=32, zeff_threshold=255)
    shifts = (-8, 8, 0, -16, 15, -1, 1)
    # a first row without delay, so that the first row with delay reads a whole previous row
    plan = [base] + [base.replace(delay=1, shift=shift) for shift in shifts] + [base.replace(delay=0, shift=shift)
                                                                                for shift in shifts]

    def row():
        case.row(case.numbers.integers(0, 1021, model.COLUMNS), case.numbers.integers(1, 256, model.COLUMNS))

    case.start(plan[0])
    for index, config in enumerate(plan):
        case.wait_pending(config)
        if index + 1 < len(plan):
            next_set(case, plan[index + 1])
        row()
    case.wait_certain()
    row()
    case.finish()
    return case, None


def short_rows_2048():
    case = Case("short_rows", 54)
    first = DIRECT.replace(delay=1, shift=8, zeff_threshold=40, min_area=0)
    second = DIRECT.replace(delay=0, shift=-8, zeff_threshold=50, thickness_threshold=40, min_area=0)
    case.start(first)
    beats = model.BEATS

    def read():
        case.read_status(max(case.ring_now, ring_cycle_at(core_time(case.now))) + 2)

    # rows of every length back to back at full rate, both shifts and delays
    lengths = (beats, beats, beats - 1, 1000, 513, 512, 511, 300, 9, 8, 7, 2, 1, beats, 3, 1, 600, beats, beats)
    starts = []
    for number, length in enumerate(lengths):
        if number == 13:
            case.configure_at(second, ring_cycle_at(core_time(case.now + 100)))
        starts.append(case.now)
        case.row(*noisy_row(case), beats=length)
    case.settle()
    read()

    # one beat lost at full rate with a +8 shift and delay 1
    lost = DIRECT.replace(delay=1, shift=8, zeff_threshold=30, min_area=0)
    configure_now(case, lost)
    case.wait_pending(lost)
    for number in range(5):
        if number in (1, 3):
            lost_beat_row(case, noisy_row(case), beats - 1, 700 if number == 1 else beats - 1)
        else:
            case.row(*noisy_row(case))

    # a pause after beat 512, and the rest of the row without a row start: no error on this level
    hi, lo = (pack_row(part) for part in noisy_row(case))
    paused = case.now
    for index in range(beats):
        if index == 512:
            case.idle(40)
        case.beat(hi[index], lo[index], int(index == 0))
    case.row(*noisy_row(case))

    # an over-long row: the beat after the last is counted once and dropped with the beats after it
    hi, lo = (pack_row(part) for part in noisy_row(case))
    for index in range(beats + 3):
        case.beat(hi[index % beats], lo[index % beats], int(index == 0))
    case.idle(20)
    case.row(*noisy_row(case))
    case.row(*noisy_row(case))

    # a beat without row start after a whole row, and after a 512-beat row ended by a row start
    hi, lo = (pack_row(part) for part in noisy_row(case))
    for index in range(beats):
        case.beat(hi[index], lo[index])
    case.row(*noisy_row(case), beats=512)
    case.row(*noisy_row(case))
    case.idle(20)
    case.row(*noisy_row(case))
    case.idle(700)
    read()
    case.finish(1200)

    def check(case, expected):
        rows = expected.epochs[0].rows
        seen = [len(row.cycles) for row in rows if row.start in starts]
        if seen != list(lengths):
            raise model.ModelError(f"{case.name}: rows of lengths {seen}")
        index = next(index for index, row in enumerate(rows) if row.start == paused)
        if len(rows[index].cycles) != beats:
            raise model.ModelError(f"{case.name}: the paused row is not {beats} beats")
        short = sum(1 for length in lengths[:-1] if length < beats)
        if sum(len(epoch.errors) for epoch in expected.epochs) != short + 5:
            raise model.ModelError(f"{case.name}: protocol errors other than the planned ones")
    return case, check


def pressure_2048():
    case = Case("pressure", 55)
    case.start(DIRECT.replace(min_area=0))
    mask = Mask(43)

    # 683 lines open at once on four rows: labels run out on every one of them
    for column in range(0, model.COLUMNS, 3):
        mask.vertical(column, 2, 5)

    # 80 blobs that close on one row, then small blobs with blob_ready toggling
    for column in range(10, 2000, 25):
        mask.vertical(column, 9, 10)
        mask.dot(10, column + 1)
    for row in range(14, 21, 2):
        for column in case.random.sample(range(5, 2040, 7), 40):
            mask.dot(row, column)
            if case.random.random() < 0.5:
                mask.dot(row + 1, column + case.random.choice([-1, 0, 1]))

    # 600 dots on one row: the last of them find no label
    for column in range(0, 1800, 3):
        mask.dot(24, column)

    # an isolated full row with a dot every 8th column needs 256 labels, one with a dot every 9th 228
    eighth = 31
    ninth = 34
    for column in range(0, model.COLUMNS, 8):
        mask.dot(eighth, column)
    for column in range(0, model.COLUMNS, 9):
        mask.dot(ninth, column)

    # 191 blobs close on a full row, and the full row after it opens 64 runs at its start, on the labels left free
    closing = 38
    for column in range(0, 764, 4):
        mask.dot(closing - 1, column)
    for run in range(64):
        mask.horizontal(closing + 1, 16 * run, 16 * run + 2)

    starts = []
    for number, (hi, lo) in enumerate(mask_rows(mask.cells)):
        if number in (ninth, closing - 1):
            case.read_status(ring_cycle_at(core_time(case.now)) + 2)
        starts.append(case.now)
        case.row(hi, lo)
    case.read_status(ring_cycle_at(core_time(case.now + 1200)))
    case.finish(2500)

    # blob_ready low from the end of result row 11, where the 80 blobs close, for 150 cycles
    held = starts[12] + model.BEATS - 1 + model.SPAN + model.LATENCY
    for cycle in range(held - 4, held + 146):
        case.core[cycle].ready = 0
    for cycle in range(starts[14], starts[23]):
        case.core[cycle].ready = int(case.random.random() < 0.5)

    def lost_between(expected, first, last):
        return sum(1 for low, _ in expected.lost[0] if core_time(starts[first]) <= low < core_time(starts[last]))

    def check(case, expected):
        check_flags(case, expected, mask.cells[:-1])
        if not expected.lost[0]:
            raise model.ModelError(f"{case.name}: no labels lost")
        if lost_between(expected, eighth - 3, eighth + 1) != 0 or lost_between(expected, eighth + 1, ninth) != 1:
            raise model.ModelError(f"{case.name}: the row with a dot every 8th column does not lose exactly one label")
        if lost_between(expected, ninth, len(starts) - 1) != 0:
            raise model.ModelError(f"{case.name}: labels lost after the row with a dot every 9th column")
        number = expected.results[0][closing].number
        bound = [record for record in expected.records
                 if record.row_low == number and record.row_high == number + model.LEVEL.promise_rows]
        if len(bound) != 191 or model.count_runs(expected.results[0][closing + 1].flags) != 64:
            raise model.ModelError(f"{case.name}: {len(bound)} records of the closing row under the queue bound")
    return case, check


def arithmetic_rows(case, min_area):
    """Negative numerators and denominators, a zero denominator and coefficients at their extremes, on short rows."""
    sets, rows = arithmetic_sets(case)
    chosen = [1, 3, 4, 5, 6, 7, 8, 11, 12]
    sets = [sets[index].replace(zeff_threshold=case.random.randint(0, 255), thickness_threshold=255, min_area=min_area)
            for index in chosen]
    rows = [rows[index] for index in chosen]
    case.settle()
    case.wait_certain()
    configure_now(case, sets[0])
    for index, (config, (low, high)) in enumerate(zip(sets, rows)):
        case.wait_pending(config)
        if index + 1 < len(sets):
            next_set(case, sets[index + 1])
        case.row(high, low, beats=256)


def config_2048():
    case = Case("config", 56)
    scene = Conveyor(case.numbers, 120, products=40, bodies=70)
    rows = iter(range(120))

    def row(beats=None):
        case.row(*scene.row(next(rows)), beats=beats)

    case.start(conveyor_set(case))
    row()

    # updates near the start, the middle and the end of a row
    for phase in (2, 20, 29, 511, 512, 513, 1015, 1023):
        while True:
            update = ring_cycle_at(core_time(case.now + phase))
            if update - SEGMENT_BITS > case.ring_now:
                break
            row(64)
        case.configure_at(conveyor_set(case), update)
        row()
        case.wait_certain()
        row()

    # a row start in the first cycle after a core reset
    case.settle()
    case.wait_certain()
    case.reset(3)
    case.idle(2)
    row()
    row()
    row()

    # min_area changing every second row, rows 100 cycles apart, blobs of 2 to 5 pixels closing on every row
    case.settle()
    mask = Mask(9)
    for line in range(8):
        for index in range(48):
            column = 10 + 40 * index + 6 * (line % 2)
            size = 2 + index % 4
            mask.horizontal(line, column, column + size - 1)
    images = mask_rows(mask.cells)
    areas = (1, 3, 2, 4, 0)
    spacing = 100
    case.wait_certain()
    case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now))))
    case.ring_configure(DIRECT.replace(min_area=areas[0]))
    case.wait_pending(DIRECT.replace(min_area=areas[0]))
    begin = case.now + 120
    for pair in range(1, len(areas)):
        middle = begin + (2 * pair - 1) * (model.BEATS + spacing) + model.BEATS // 2
        case.configure_at(DIRECT.replace(min_area=areas[pair]), ring_cycle_at(core_time(middle)))
    case.idle_until(begin)
    for number, image in enumerate(images):
        if case.pending() != DIRECT.replace(min_area=areas[number // 2]):
            raise model.ModelError(f"{case.name}: min_area row {number} does not carry its set")
        case.row(*image)
        case.idle(spacing)
    case.settle()

    # capture and shift in one cycle, then an update with capture
    case.wait_certain()
    case.ring_idle_until(ring_cycle_at(core_time(case.now)) + 2)
    case.ring_word(capture=1, shift=1, serial_in=1)
    loaded = conveyor_set(case)
    case.ring_load(loaded)
    case.ring_word(update=1, capture=1)
    case.ring_load(Config(0))
    case.wait_certain()
    row()
    case.wait_pending(loaded)
    row()
    row()
    arithmetic_rows(case, loaded.min_area)
    median_rows(case, loaded.min_area)
    case.finish()
    return case, None


def median_rows(case, min_area):
    """Medians among codes 0 to 63 with a few high codes whose flags depend on the exact median, on short rows."""
    median = DIRECT.replace(min_area=min_area, zeff_threshold=case.random.randint(60, 140))
    case.wait_certain()
    next_set(case, median)
    for number in range(12):
        if number % 4 == 3:
            following = median.replace(zeff_threshold=case.random.randint(60, 140))
            case.wait_certain()
            next_set(case, following)
            median = following
        zeff = case.numbers.integers(0, 64, model.COLUMNS)
        high = case.numbers.random(model.COLUMNS) < 0.05
        zeff = np.where(high, case.numbers.integers(64, 256, model.COLUMNS), zeff)
        case.wait_certain()
        case.row(*direct_row(zeff, np.full(model.COLUMNS, 100)), beats=256)
    case.wait_certain()
    case.row(*direct_row(np.zeros(model.COLUMNS), np.zeros(model.COLUMNS)), beats=256)

    # Windows whose exact median, 40, sits between the values that a wrong choice among the column maxima would give
    # (24 or 48), with the centre at 200: at a threshold of 155 only a median of 48 drops the flag, and at 170 only a
    # median of 24 sets it
    window = np.array([[24, 48, 60, 24, 40, 8], [60, 48, 200, 0, 8, 8], [60, 24, 56, 24, 8, 100]])
    rows = np.zeros((3, model.COLUMNS), dtype=np.int64)
    for centre in range(8, 512, 16):
        rows[:, centre - 2:centre + 4] = window
    for threshold in (155, 170):
        targeted = median.replace(zeff_threshold=threshold)
        case.wait_certain()
        next_set(case, targeted)
        median = targeted
        for zeff in list(rows) + [np.zeros(model.COLUMNS)]:
            case.wait_certain()
            case.row(*direct_row(zeff, np.full(model.COLUMNS, 100)), beats=256)


def word_zero_rows(case):
    """A core reset while M3 word 0 names label 5, then a dot in column 0 that must start a blob of its own."""
    config = DIRECT.replace(min_area=0)
    empty = direct_row(np.zeros(model.COLUMNS), np.zeros(model.COLUMNS))
    case.row(*empty)
    case.row(*empty)
    case.settle()
    configure_now(case, config)
    case.wait_pending(config)
    before = Mask(4)
    for column in (100, 200, 300, 400):
        before.vertical(column, 0, 2)
    before.dot(2, 0)
    for hi, lo in mask_rows(before.cells):
        case.row(hi, lo)
    case.idle(100)
    case.reset(3)
    case.wait_pending(config)
    after = Mask(4)
    after.dot(1, 0)
    for hi, lo in mask_rows(after.cells):
        case.row(hi, lo)


def resets_2048():
    case = Case("resets", 57)
    scene = Conveyor(case.numbers, 40, products=12, bodies=20)
    numbers = iter(range(40))
    first = conveyor_set(case)
    case.start(first)

    def row(beats=None):
        case.row(*scene.row(next(numbers)), beats=beats)

    def catch_up():
        case.ring_idle_until(max(case.ring_now, ring_cycle_at(core_time(case.now)) + 1))

    row()
    row()

    # core reset at its minimum length after beat 700 of a row; valids apart just after it
    case.settle()
    hi, lo = (pack_row(part) for part in scene.row(next(numbers)))
    for index in range(700):
        case.beat(hi[index], lo[index], int(index == 0))
    case.reset(3)
    case.word(hi_valid=1, lo_valid=0)
    case.word(hi_valid=0, lo_valid=1)
    case.word(hi_valid=1, lo_valid=0)
    for index in range(706, model.BEATS):
        case.beat(hi[index], lo[index])
    case.wait_pending(first)
    row()
    row()
    catch_up()
    case.read_status(case.ring_now + 60)
    row()

    # ring reset at its minimum length while the segment is shifted out, after beat 600 of the next row; the core
    # runs on
    catch_up()
    begin = case.now
    case.ring_idle_until(ring_cycle_at(core_time(begin + 600)) - 79)
    case.ring_capture()
    case.ring_shift_in([0] * 78)
    beat = model.core_cycle_at(ring_time(case.ring_now)) - begin
    if not 512 < beat < model.BEATS:
        raise model.ModelError(f"{case.name}: the ring reset falls at beat {beat} of the row")
    for _ in range(3):
        case.ring_word(reset_n=0, shift=1, update=1, capture=1, serial_in=1, reset_delay=13)
    case.ring_word(shift=1, serial_in=1, reset_delay=13)
    case.ring_word(shift=1, serial_in=1)
    second = conveyor_set(case)
    case.ring_load(second)
    case.ring_update()
    row()
    case.wait_certain()
    row()
    case.wait_pending(second)
    row()
    row()

    # both resets together after beat 600 of a row; the core then asks for the cleared shadow
    case.settle()
    catch_up()
    hi, lo = (pack_row(part) for part in scene.row(next(numbers)))
    for index in range(600):
        case.beat(hi[index], lo[index], int(index == 0))
    case.ring_idle_until(ring_cycle_at(core_time(case.now)))
    case.ring_reset(3, 31)
    case.ring_word(update=1, shift=1, serial_in=1)
    third = conveyor_set(case)
    case.ring_load(third)
    case.ring_update()
    case.idle_until(model.core_cycle_at(ring_time(case.ring_now - SEGMENT_BITS - 3)) + 1)
    case.reset(3)
    case.idle(2)
    row(100)
    case.wait_pending(Config(0))
    row(100)
    row()
    case.wait_pending(third)
    row()
    row()
    case.settle()
    catch_up()
    case.read_status(case.ring_now + 40)
    case.idle(1500)
    word_zero_rows(case)
    case.finish()
    return case, None


def gaps_2048():
    case = Case("gaps", 58)
    first = CONVEYOR.replace(shift=8, delay=0)
    second = CONVEYOR.replace(shift=-8, delay=1, min_area=0)
    case.start(first)
    scene = Conveyor(case.numbers, 20, products=8, bodies=16, shift=8)
    rows = iter(range(20))
    beats = model.BEATS

    def row(gaps=None):
        case.row(*scene.row(next(rows)), gaps=gaps)

    row()
    row(random_gaps(case, 0.3))

    # gaps among the first beats, among the last beats, and long pauses at beats 512 and 768
    gaps = np.zeros(beats, dtype=np.int64)
    gaps[1:7] = [1, 7, 2, 40, 3, 1]
    row(gaps)
    gaps = np.zeros(beats, dtype=np.int64)
    gaps[beats - 7:] = [3, 1, 9, 2, 5, 1, 17]
    row(gaps)
    case.idle(1000)
    gaps = np.zeros(beats, dtype=np.int64)
    gaps[512] = 300
    gaps[768] = 45
    row(gaps)
    row(np.ones(beats, dtype=np.int64))
    row()
    case.idle(1500)
    row()

    # rows that follow the last beat after 0 to 4 idle cycles, then the other look-ahead
    for pause in range(5):
        case.idle(pause)
        row(random_gaps(case, 0.05, 3))
    case.configure_at(second, ring_cycle_at(core_time(case.now)) + SEGMENT_BITS + 2)
    case.wait_certain()
    row(random_gaps(case, 0.1, 60))
    case.wait_pending(second)
    for _ in range(3):
        case.idle(case.random.randint(0, 8))
        row(random_gaps(case, 0.02, 20))
    case.finish(1500)
    return case, None


def wrap_2048():
    """One-beat rows up to just before result row 32768, then whole rows, so that records after the wrap show
    the result row modulo 32768 within the interface's bound of one row."""
    case = Case("wrap", 59)
    case.start(DIRECT.replace(min_area=0))
    wrap = 1 << model.LEVEL.row_bits
    dark = direct_row(np.zeros(model.COLUMNS), np.full(model.COLUMNS, 100))
    for _ in range(wrap - 4):
        case.row(*dark, beats=1)
    mask = Mask(12)
    for row in (5, 6):
        for column in (100, 1030, 2000):
            mask.dot(row, column + row - 5)
    for hi, lo in mask_rows(mask.cells):
        case.row(hi, lo)
    case.finish()

    def check(case, expected):
        bounds = sorted((record.row_low, record.row_high) for record in expected.records)
        if bounds != [(3, 4)] * 3:
            raise model.ModelError(f"{case.name}: records with row bounds {bounds}")
    return case, check


def workload_delay1_2048():
    case = Case("workload_delay1", 52)
    case.start(CONVEYOR.replace(delay=1))
    scene = Conveyor(case.numbers, 24, products=9, bodies=20, shift=3)
    for number in range(24):
        case.row(*scene.row(number))
    case.finish()
    return case, None


def merges_2048():
    """Sixteen wires side by side, whose merged labels would hold every label by row 16 if kept until each wire
    ends."""
    case = Case("merges", 62)
    case.start(BRIGHT)
    rights = [model.COLUMNS - 4 - 120 * index for index in range(16)]
    mask = Mask(39)
    for right in rights:
        wire(mask, right, 36)
    wire_blobs(mask, rights[0], 36, 4)
    for hi, lo in bright_rows(mask.cells):
        case.row(hi, lo)
    case.read_status(ring_cycle_at(core_time(case.now + 1200)))
    case.finish()

    def check(case, expected):
        check_flags(case, expected, mask.cells[:-1])
        wires = [(108, right - 107, right) for right in rights]
        blobs = [(2, 20 + row % 64, 21 + row % 64) for row in range(2, 36, 4)]
        if sorted(record_set(expected)) != sorted(wires + blobs) or len(expected.records) != len(wires + blobs):
            raise model.ModelError(f"{case.name}: records differ from the shapes")
        if any(expected.lost.values()):
            raise model.ModelError(f"{case.name}: labels lost")
    return case, check


BUILDERS_2048 = [workload_2048, workload_delay1_2048, columns_2048, shifts_2048, short_rows_2048, pressure_2048,
                 config_2048, resets_2048, gaps_2048, wrap_2048, ratio, handshake, merges_2048,
                 fold_reuse, merge_release, fold_timing]


LEVEL_CASES = {
    "fbd": ("cases", BUILDERS),
    "fbd_2048": ("cases_2048", BUILDERS_2048),
}


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVEL_CASES), default="fbd")
    parser.add_argument("--out", help="write the case folders here instead of the level's folder under tests/")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args(arguments)
    folder, builders = LEVEL_CASES[options.level]
    cases = options.out or os.path.join(ROOT, "tests", folder)
    model.set_level(options.level)
    for builder in builders:
        if options.names and builder.__name__.removesuffix("_2048") not in options.names:
            continue
        model.set_core_period(getattr(builder, "core_period", model.NOMINAL_CORE_PERIOD))
        model.set_transfer_floor(getattr(builder, "transfer_floor", False))
        case, check = builder()
        expected = model.simulate(case.core, case.ring)
        if check is not None:
            check(case, expected)
        lines = write_case(case, expected, cases)
        print(summary(case, expected, lines, cases))
    model.set_core_period(model.NOMINAL_CORE_PERIOD)
    model.set_transfer_floor(False)
    model.set_level("fbd")


if __name__ == "__main__":
    main(sys.argv[1:])
