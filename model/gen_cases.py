# Meiningen-TXHM test vector generator

"""Write the capture pool, records, plans and expected results to tests/cases.

Usage: python3 model/gen_cases.py [--out tests/cases]

Files (all $readmemh text, one hex word per line, // comments):

captures.hex   512 beats per capture, sample-port layout
variants.hex   one line per variant: [15:0] capture, [24:16] rotation,
               [27:25] transform, [47:32] observation scale (4096 is 1.0),
               [55:48] MU_SHIFT, [63:56] observation delay
records.hex    four record words per variant, element field 0
chan_plan.hex  partition bench jobs
top_<run>.hex  top bench plan and expected results of one run

Plan and result lines carry a type in [63:56]; see the constants below.
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txhm_model as tm
import txhm_stimulus as stim

GENERATOR = "model/gen_cases.py"

# line types of the top plans
LINE_CONFIG = 0x01
LINE_MASK_LO = 0x02
LINE_MASK_HI = 0x03
LINE_VISIT = 0x10
LINE_RESULT = 0x20
LINE_COUNTERS = 0x30
LINE_FLAGS_LO = 0x31
LINE_FLAGS_HI = 0x32
LINE_END = 0xFF

# visit modes
MODE_NORMAL = 0
MODE_TIMEOUT = 1
MODE_STOP = 2
MODE_UNSETTLE = 3
MODE_SWITCH = 4
MODE_OVERRUN = 5

# consumer modes: ready most cycles, stalled, ready one cycle in six, always ready
CONSUMER_FAST = 0
CONSUMER_STALL = 1
CONSUMER_SLOW = 2
CONSUMER_READY = 3

# expectation kinds: the listed results, a count kept by the bench, or the
# record of the visit that the result's count names
EXACT = 0
LOOSE = 1
SEQUENCE = 2

UNITY = 4096


# capture pool
def build_pool():
    pool = []
    rng = random.Random(2024)
    delays = [0, 63, 5, 17, 31, 44, 9, 58, 22, 37, 1, 50]
    levels = [-6, -8, -10, -7, -9, -6, -8, -10, -7, -9, -6, -8]
    for index, (delay, level) in enumerate(zip(delays, levels)):
        w1 = cmath.rect(rng.uniform(0.85, 1.05), rng.uniform(-0.3, 0.3))
        w3 = cmath.rect(rng.uniform(0.03, 0.15), math.pi + rng.uniform(-0.3, 0.3))
        kind = "tone" if index % 2 else "ofdm"
        ref, obs = stim.capture_pair(500 + index, level, delay, w1, w3, kind=kind)
        pool.append((f"steady{index} D={delay} {level} dBFS {kind}", ref, obs))

    # full-scale random beats stress the correlator sums
    beats = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    pool.append(("full-scale random", beats[:512], beats[512:]))

    # an inverted full-scale observation drives w1 and gain to their limits
    ref = [(-32768 if n % 3 else 32767, -32768 if n % 5 else 32767) for n in range(512)]
    obs = [(-i if i > -32768 else 32767, -q if q > -32768 else 32767) for i, q in ref]
    pool.append(("full-scale inverted", ref, obs))

    # a silent reference leaves a full-scale residual
    ref = [(0, 0)] * 512
    obs = [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(512)]
    pool.append(("silent reference", ref, obs))

    # a negative full-scale residual saturates res_pwr
    pool.append(("silent reference, negative observation", [(0, 0)] * 512, [(-32768, -32768)] * 512))

    # reference powers just above a level boundary
    for index, (level, delay, kind) in enumerate(BOUNDARY_LEVELS):
        w1 = cmath.rect(rng.uniform(0.85, 1.05), rng.uniform(-0.3, 0.3))
        w3 = cmath.rect(rng.uniform(0.03, 0.15), math.pi + rng.uniform(-0.3, 0.3))
        dbfs, ref, obs = boundary_pair(600 + index, level, delay, w1, w3, kind)
        pool.append((f"boundary{index} L={level} D={delay} {dbfs:.4f} dBFS {kind}", ref, obs))
    return pool


# level boundary, delay and signal of each boundary capture
BOUNDARY_LEVELS = ((153, 12, "ofdm"), (161, 27, "tone"), (163, 40, "ofdm"), (166, 3, "tone"))


def level_floor(level):
    """Smallest reference power of a level."""
    octave, eighths = divmod(level, 8)
    return (8 + eighths) << (octave - 3)


def boundary_pair(seed, level, delay, w1, w3, kind):
    """Capture pair with the lowest reference power of a level.

    The power never falls as the RMS level rises, so the RMS level is found
    by bisection.
    """
    floor = level_floor(level)
    low = -20.0
    high = 0.0
    for _ in range(48):
        middle = (low + high) / 2.0
        ref, obs = stim.capture_pair(seed, middle, delay, w1, w3, kind=kind)
        if tm.reference_power(ref) >= floor:
            high = middle
        else:
            low = middle
    ref, obs = stim.capture_pair(seed, high, delay, w1, w3, kind=kind)
    if tm.reference_level(tm.reference_power(ref)) != level:
        raise SystemExit(f"boundary capture: no power found at level {level}")
    return high, ref, obs


STEADY = 12
FULL_RANDOM = 12
FULL_INVERTED = 13
SILENT = 14
SILENT_NEGATIVE = 15
BOUNDARY = 16


class Variants:
    def __init__(self, pool):
        self.pool = pool
        self.table = []
        self.index = {}
        self.records = []
        self.info = []

    def get(self, capture, rotation=0, scale=UNITY, mu=tm.RESET_MU_SHIFT, transform=0, shift=0):
        key = (capture, rotation % 512, scale, mu, transform, shift)
        if key not in self.index:
            ref, obs = variant_samples(self.pool[capture], key[1], scale, transform, shift)
            words, info = tm.chan_record(ref, obs, mu)
            self.index[key] = len(self.table)
            self.table.append(key)
            self.records.append(words)
            self.info.append(info)
        return self.index[key]

    def gain(self, variant):
        return self.records[variant][3] & 0xFFFF


def variant_samples(entry, rotation, scale, transform, shift=0):
    """Rotate the capture, move both signals in the I/Q plane, scale obs.

    transform bit 0 negates I, bit 1 negates Q and bit 2 swaps I and Q,
    which leaves the gain of the element as it is. shift delays the
    observation by that many more samples.
    """
    name, ref, obs = entry
    ref = [move(ref[(n + rotation) % 512], transform) for n in range(512)]
    obs = [move(obs[(n + rotation - shift) % 512], transform) for n in range(512)]
    obs = [(tm.sat((i * scale) >> 12, 16), tm.sat((q * scale) >> 12, 16)) for i, q in obs]
    return ref, obs


def move(sample, transform):
    i, q = sample
    if transform & 1:
        i = tm.sat(-i, 16)
    if transform & 2:
        q = tm.sat(-q, 16)
    if transform & 4:
        i, q = q, i
    return i, q


# run description
class Run:
    """A top bench run. consumer, release and kind may be one value or one per phase.

    release is the number of write-backs after which a stalled consumer
    takes the held result and is always ready from then on; 0 keeps it
    stalled to the end of the phase.
    """

    def __init__(self, name, indices, sweeps, threshold=0x200, consumer=CONSUMER_FAST, kind=EXACT, release=0,
                 elements=None):
        self.name = name
        self.indices = indices
        self.sweeps = sweeps
        self.threshold = threshold
        self.consumer = consumer
        self.kind = kind
        self.release = release
        self.chosen = elements
        self.visits = {}
        self.results = []
        self.counters = {}
        self.flags = {}

    def per_phase(self, value, phase):
        return value[phase] if isinstance(value, (list, tuple)) else value

    def consumer_of(self, phase):
        return self.per_phase(self.consumer, phase)

    def release_of(self, phase):
        return self.per_phase(self.release, phase)

    def kind_of(self, phase):
        return self.per_phase(self.kind, phase)

    def elements(self, phase=0):
        if self.chosen is None:
            return [16 * p + i for i in self.indices for p in range(4)]
        if isinstance(self.chosen[0], (list, tuple)):
            return list(self.chosen[phase])
        return list(self.chosen)

    def mask(self, phase=0):
        value = 0
        for element in self.elements(phase):
            value |= 1 << element
        return value

    def plan(self, phase, element, visit, variant, mode=MODE_NORMAL):
        self.visits[(phase, element, visit)] = (variant, mode)


def event_order(run, phase, partition_order=(0, 1, 2, 3)):
    """Write-back order: sweep, then index round, then partition."""
    order = []
    chosen = set(run.elements(phase))
    for sweep in range(run.sweeps[phase]):
        for index in range(16):
            for partition in partition_order:
                element = 16 * partition + index
                if element in chosen:
                    order.append((sweep, element))
    return order


def expect(run, variants, partition_order=(0, 1, 2, 3), neighbor_rule=None, model=tm.TopModel):
    """Expected results and final counters of every phase of a run."""
    results = []
    summary = []
    for phase in range(len(run.sweeps)):
        top = model(run.threshold, neighbor_rule)
        latest = {}
        held = None
        stalled = run.consumer_of(phase) == CONSUMER_STALL
        written = 0
        for sweep, element in event_order(run, phase, partition_order):
            variant, mode = run.visits[(phase, element, sweep)]
            latest[element] = variant
            if mode == MODE_NORMAL:
                top.writeback(element, variants.records[variant])
            else:
                top.capture_failed(element)
            written += 1
            if not stalled:
                results.append(sent(phase, top.send_next(), latest))
            elif held is None:
                held = sent(phase, top.send_next(), latest)

            # the stalled consumer takes the held result and is then always ready
            if stalled and written == run.release_of(phase):
                results.append(held)
                held = None
                stalled = False
                while top.pending():
                    results.append(sent(phase, top.send_next(), latest))
        if held is not None:
            results.append(held)
        while top.pending():
            results.append(sent(phase, top.send_next(), latest))
        summary.append((top.done, top.cap_fails, top.drops, top.flags_word()))
    return results, summary


def sent(phase, result, latest):
    element, words = result
    flag = bool((words[0] >> 6) & 1)
    failed = bool((words[0] >> 7) & 1)
    count = (words[0] >> 8) & 0x1F
    return (phase, element, flag, failed, count, latest[element])


# faulty neighbor rules that the edge run must tell apart
def wrap_rows(element):
    result = [(element + step) % 64 for step in (-8, 8)]
    return result + [n for n in tm.neighbors(element) if abs(n - element) == 1]


def wrap_columns(element):
    result = [n for n in tm.neighbors(element) if abs(n - element) == 8]
    return result + [(element - 1) % 64, (element + 1) % 64]


def no_south(element):
    return [n for n in tm.neighbors(element) if n != element + 8]


def no_east(element):
    return [n for n in tm.neighbors(element) if n != element + 1]


# faulty trend rules that the trend run must tell apart
class OldestAtSlotZero(tm.TopModel):
    def newest_oldest(self, element):
        newest, oldest = super().newest_oldest(element)
        return newest, self.trend[element][0]


class NewestAtCount(tm.TopModel):
    def newest_oldest(self, element):
        newest, oldest = super().newest_oldest(element)
        return self.trend[element][self.count[element] % 16] or 0, oldest


class CountStopsAt31(tm.TopModel):
    def writeback(self, element, words):
        count = self.count[element]
        self.state[element] = list(words)
        self.trend[element][count if count < 16 else count - 16] = tm.snapshot(words)
        self.count[element] = min(count + 1, 31)
        self.done += 1
        self.neighbor_test(element)


FAULTY_MODELS = (OldestAtSlotZero, NewestAtCount, CountStopsAt31)


# runs
def make_runs(variants):
    runs = []

    # sustained workload, element 9 (four neighbors) loses gain sweep by sweep
    run = Run("workload", [1, 8, 9, 10], [5])
    for position, element in enumerate(run.elements()):
        capture = position % STEADY
        for sweep in range(5):
            scale = UNITY - 200 * sweep if element == 9 else UNITY
            run.plan(0, element, sweep, variants.get(capture, 0, scale, tm.RESET_MU_SHIFT, sweep))
    runs.append(run)

    # array edges, saturation, and a core reset after the flags are earned
    run = Run("edges", [0, 7, 8], [5, 1], threshold=0x100)
    slopes = {0: -150, 16: 120, 40: -260, 7: 300, 23: -300, 39: 200, 55: -250}
    for position, element in enumerate(run.elements()):
        capture = (position + 5) % STEADY
        for sweep in range(5):
            scale = UNITY + slopes.get(element, 0) * sweep
            variant = variants.get(capture, 0, scale, tm.RESET_MU_SHIFT, (sweep + element) % 8)
            if element == 7 and sweep == 1:
                variant = variants.get(FULL_INVERTED)
            if element == 7 and sweep == 2:
                variant = variants.get(SILENT)
            if element == 56 and sweep == 2:
                variant = variants.get(FULL_RANDOM)
            run.plan(0, element, sweep, variant)
        run.plan(1, element, 0, variants.get(capture, 100, UNITY))
    runs.append(run)

    # capture failures of each kind, then a clean sweep
    run = Run("capture_fail", [2], [2])
    modes = {2: MODE_TIMEOUT, 18: MODE_STOP, 34: MODE_UNSETTLE, 50: MODE_SWITCH}
    for element in run.elements():
        capture = (element + 4) % STEADY
        run.plan(0, element, 0, variants.get(capture, 7), modes[element])
        run.plan(0, element, 1, variants.get(capture, 7))
    runs.append(run)

    # the stream outruns clk_core, so the capture FIFO fills; the next capture
    # follows at once and must not see the flushed beats
    run = Run("overrun", [3], [2])
    for element in run.elements():
        capture = (element + 7) % STEADY
        mode = MODE_OVERRUN if element in (3, 35) else MODE_NORMAL
        run.plan(0, element, 0, variants.get(capture, 50), mode)
        run.plan(0, element, 1, variants.get(capture, 50))
    runs.append(run)

    # results consumer stalled for three sweeps
    run = Run("stall", [1], [3], consumer=CONSUMER_STALL)
    for element in run.elements():
        for sweep in range(3):
            run.plan(0, element, sweep, variants.get((element + sweep) % STEADY, 16 * sweep))
    runs.append(run)

    # register and memory access, MU_SHIFT changed for the second sweep,
    # then each partition alone with its own delay
    run = Run("memory", [4], [3])
    for element in run.elements():
        capture = (element + 2) % STEADY
        run.plan(0, element, 0, variants.get(capture, 0))
        run.plan(0, element, 1, variants.get(capture, 300, UNITY, 0x57))
        run.plan(0, element, 2, variants.get(capture, 100, UNITY, 0x57, 0, 5 + 3 * element // 4))
    runs.append(run)

    # sample and APB resets alone in mid-traffic
    run = Run("resets", [5], [2])
    for element in run.elements():
        capture = (element + 9) % STEADY
        run.plan(0, element, 0, variants.get(capture, 11))
        run.plan(0, element, 1, variants.get(capture, 211))
    runs.append(run)

    # minimum-length resets, one variant per element, counts tracked by the bench
    run = Run("reset_min", [6], [1], kind=LOOSE)
    for element in run.elements():
        run.plan(0, element, 0, variants.get((element + 1) % STEADY, 5))
    runs.append(run)

    # column 0 for 32 sweeps, so that counts wrap from 31 to 16 and the
    # oldest snapshot moves through the trend; gains step at random
    run = Run("trend", [0, 8], [TREND_SWEEPS], threshold=TREND_THRESHOLD)
    rng = random.Random(77)
    for element in run.elements():
        capture = (element // 8 + 3) % STEADY
        for sweep in range(TREND_SWEEPS):
            scale = UNITY + rng.choice(TREND_STEPS)
            run.plan(0, element, sweep, variants.get(capture, 3 * element, scale))
    runs.append(run)
    return runs


TREND_SWEEPS = 32
TREND_STEPS = (-300, -150, 0, 150, 300)
TREND_THRESHOLD = 0x400


def make_overlap_runs(variants):
    """Runs in which a write-back meets a neighbor test, a held result, a memory read or a reset."""
    runs = []

    # Column 1 with two drifting elements, once with res_ready always high
    # and once with a slow consumer. Both must earn the same flags. Short
    # and long delays alternate over the partitions, which brings the
    # write-backs of neighboring partitions as close as the clocks allow.
    run = Run("pending", [1, 9], [4, 4], consumer=[CONSUMER_READY, CONSUMER_SLOW])
    slopes = {25: -250, 49: 250}
    for element in run.elements():
        partition, index = divmod(element, 16)
        capture = (0, 10)[index == 9] if partition % 2 == 0 else (1, 7)[index == 9]
        for sweep in range(4):
            scale = UNITY + slopes.get(element, 0) * sweep
            variant = variants.get(capture, 0, scale, tm.RESET_MU_SHIFT, sweep)
            run.plan(0, element, sweep, variant)
            run.plan(1, element, sweep, variant)
    runs.append(run)

    # Element 5 alone. Phase 0 holds the first result until the second
    # write-back, phase 1 until the third, phase 2 cuts write-backs with
    # core resets, with element 21 beside it, and phase 3 releases a held
    # result around the next write-back.
    run = Run("overlap", [5], [3, 3, 1, RELEASE_VISITS],
              consumer=[CONSUMER_STALL, CONSUMER_STALL, CONSUMER_READY, CONSUMER_STALL],
              kind=[EXACT, EXACT, LOOSE, SEQUENCE], release=[2, 0, 0, 0], elements=[[5], [5], [5, 21], [5]])
    for visit, capture in enumerate((2, 3, 4)):
        run.plan(0, 5, visit, variants.get(capture, 0))
    for visit, capture in enumerate((6, 8, 9)):
        run.plan(1, 5, visit, variants.get(capture, 0))
    run.plan(2, 5, 0, variants.get(11, 0))
    run.plan(2, 21, 0, variants.get(3, 40))
    for visit in range(RELEASE_VISITS):
        run.plan(3, 5, visit, variants.get(2, 0, UNITY - 40 * visit))
    runs.append(run)
    return runs


RELEASE_VISITS = 30


def check_overlap_runs(runs, variants):
    """Stop when the overlap runs could not show what they are for."""
    pending, overlap = runs
    results, summary = expect(pending, variants)
    if summary[0] != summary[1] or summary[0][3] == 0 or summary[0][3] == pending.mask():
        raise SystemExit(f"pending: the phases must earn the same flags on some elements only, got {summary}")
    results, summary = expect(overlap, variants)
    held = [(r[1], r[4]) for r in results if r[0] == 0]
    dropped = [(r[1], r[4]) for r in results if r[0] == 1]
    if held != [(5, 1), (5, 2), (5, 3)] or summary[0][2] != 0:
        raise SystemExit(f"overlap: phase 0 must send every result without drops, got {held}, {summary[0]}")
    if dropped != [(5, 1), (5, 3)] or summary[1][2] != 1:
        raise SystemExit(f"overlap: phase 1 must drop the second result, got {dropped}, {summary[1]}")
    records = [variants.records[overlap.visits[(phase, 5, visit)][0]] for phase in (0, 1) for visit in range(3)]
    for first, second in zip(records, records[1:]):
        if first[:2] == second[:2] or first[2:] == second[2:]:
            raise SystemExit("overlap: successive records of element 5 must differ in both halves")
    records = [variants.records[overlap.visits[(3, 5, visit)][0]] for visit in range(RELEASE_VISITS)]
    if len({tuple(words) for words in records}) != RELEASE_VISITS:
        raise SystemExit("overlap: the records of phase 3 must all differ")
    if len({words[0] >> 16 & 0x3F for words in records}) != 1:
        raise SystemExit("overlap: the records of phase 3 must share one delay, and so one element time")


FAULTY_RULES = (wrap_rows, wrap_columns, no_south, no_east)


def sensitive_runs(run, variants, reference):
    """Names of the faulty neighbor and trend rules that change the results of a run."""
    caught = set()
    for rule in FAULTY_RULES:
        if expect(run, variants, neighbor_rule=rule) != reference:
            caught.add(rule.__name__)
    for model in FAULTY_MODELS:
        if expect(run, variants, model=model) != reference:
            caught.add(model.__name__)
    return caught


# file writers
def header(handle, text):
    handle.write(f"// {text}\n")
    handle.write(f"// generated by {GENERATOR}, do not edit\n")


def write_captures(path, pool):
    with open(path, "w") as handle:
        header(handle, "Meiningen-TXHM capture pool, 512 beats per capture")
        for index, (name, ref, obs) in enumerate(pool):
            handle.write(f"// capture {index}: {name}\n")
            for r, o in zip(ref, obs):
                handle.write(f"{tm.pack_beat(r, o):016x}\n")


def write_variants(path, variants):
    with open(path, "w") as handle:
        header(handle, "Meiningen-TXHM capture variants")
        for index, (capture, rotation, scale, mu, transform, shift) in enumerate(variants.table):
            value = capture | (rotation << 16) | (transform << 25) | (scale << 32) | (mu << 48) | (shift << 56)
            handle.write(f"{value:016x} // variant {index}\n")


def write_records(path, variants):
    with open(path, "w") as handle:
        header(handle, "Meiningen-TXHM expected records, element field 0")
        for index, words in enumerate(variants.records):
            info = variants.info[index]
            handle.write(f"// variant {index}: delay {info['delay']} gain {info['gain']}\n")
            for word in words:
                handle.write(f"{word:016x}\n")


def line(kind, value):
    return f"{(kind << 56) | value:016x}\n"


def write_run(path, run, results, summary):
    with open(path, "w") as handle:
        header(handle, f"Meiningen-TXHM top bench plan and expected results, run {run.name}")
        for phase, sweeps in enumerate(run.sweeps):
            config = phase | (sweeps << 8) | (run.threshold << 16) | (run.consumer_of(phase) << 32)
            config |= (run.kind_of(phase) << 40) | (run.release_of(phase) << 48)
            handle.write(line(LINE_CONFIG, config))
            handle.write(line(LINE_MASK_LO, phase | ((run.mask(phase) & 0xFFFFFFFF) << 8)))
            handle.write(line(LINE_MASK_HI, phase | ((run.mask(phase) >> 32) << 8)))
        for (phase, element, visit), (variant, mode) in sorted(run.visits.items()):
            value = phase | (element << 8) | (visit << 16) | (mode << 24) | (variant << 32)
            handle.write(line(LINE_VISIT, value))
        for phase, element, flag, failed, count, variant in results:
            value = phase | (element << 8) | (int(flag) << 14) | (int(failed) << 15)
            value |= (count << 16) | (variant << 32)
            handle.write(line(LINE_RESULT, value))
        for phase, (done, fails, drops, flags) in enumerate(summary):
            handle.write(line(LINE_COUNTERS, phase | (done << 8) | (fails << 24) | (drops << 40)))
            handle.write(line(LINE_FLAGS_LO, phase | ((flags & 0xFFFFFFFF) << 8)))
            handle.write(line(LINE_FLAGS_HI, phase | ((flags >> 32) << 8)))
        handle.write(line(LINE_END, 0))


def chan_jobs(variants):
    """Partition bench jobs: (run, index, part_id, variant)."""
    jobs = []
    # workload: four elements back to back, reset MU_SHIFT
    for number, capture in enumerate((0, 1, 6, 7)):
        jobs.append((0, number * 5 % 16, number % 4, variants.get(capture, 0)))
    # permits withheld and other step shifts
    for number, mu in enumerate((0x57, 0x00, 0xFF)):
        jobs.append((1, 15 - number, 3 - number, variants.get(number + 2, 40 * number, UNITY, mu)))
    # saturation of the accumulators, gain and res_pwr
    saturating = ((FULL_RANDOM, 0x00), (FULL_INVERTED, 0x11), (SILENT, tm.RESET_MU_SHIFT),
                  (SILENT_NEGATIVE, tm.RESET_MU_SHIFT))
    for number, (capture, mu) in enumerate(saturating):
        jobs.append((2, number + 4, number, variants.get(capture, 0, UNITY, mu)))
    # reset in mid-element, then clean elements
    for number, capture in enumerate((3, 4, 5)):
        jobs.append((3, 9 + number, 1, variants.get(capture, 90)))

    # every lag once as the delay of the peak
    for lag in range(tm.MAX_LAG):
        variant = variants.get(0, 0, UNITY, tm.RESET_MU_SHIFT, lag % 8, lag)
        if variants.info[variant]["delay"] != lag:
            raise SystemExit(f"delay sweep: lag {lag} gives delay {variants.info[variant]['delay']}")
        jobs.append((4, lag % 16, lag // 16, variant))

    # core resets cut the write-back, then clean elements
    for number, capture in enumerate((2, 8, 10, 11)):
        jobs.append((5, 3 + 4 * number, number, variants.get(capture, 20 * number)))
    return jobs


def record_with_shifts(ref, obs, shifts):
    """Record words of a capture pair fitted with the given step shifts."""
    delay, peak, _ = tm.correlate(ref, obs)
    acc, pairs, _ = tm.lms_fit(ref, obs, delay, shifts)
    w1 = (acc[0] >> 10, acc[1] >> 10)
    w3 = (acc[2] >> 10, acc[3] >> 10)
    res_pwr, hp_pwr, _ = tm.residual(acc, pairs)
    gain = tm.usat((w1[0] ** 2 + w1[1] ** 2) >> 13, 16)
    return tm.pack_record(0, delay, peak, w1, w3, res_pwr, hp_pwr, gain)


def boundary_jobs(variants):
    """Permits jobs on the boundary captures, with the strongest reference sample last.

    Without the last sample the power falls one level, and the generator
    stops unless the step shifts and the record then change.
    """
    jobs = []
    for number, mu in enumerate(BOUNDARY_MU_SHIFTS):
        capture = BOUNDARY + number
        name, ref, _ = variants.pool[capture]
        strongest = max(range(512), key=lambda n: (ref[n][0] >> 8) ** 2 + (ref[n][1] >> 8) ** 2)
        variant = variants.get(capture, strongest + 1, UNITY, mu)
        moved, moved_obs = variant_samples(variants.pool[capture], (strongest + 1) % 512, UNITY, 0)
        info = variants.info[variant]
        early = tm.step_shifts(moved[:511], mu)
        level = tm.reference_level(tm.reference_power(moved[:511]))
        if record_with_shifts(moved, moved_obs, info["shifts"]) != variants.records[variant]:
            raise SystemExit(f"{name}: the record does not follow the model's shifts")
        if level != info["ref_level"] - 1 or early == info["shifts"]:
            raise SystemExit(f"{name}: samples 0 to 510 give level {level} and shifts {early:#04x}, "
                             f"expected level {info['ref_level'] - 1} and other shifts than {info['shifts']:#04x}")
        if record_with_shifts(moved, moved_obs, early) == variants.records[variant]:
            raise SystemExit(f"{name}: the shifts {early:#04x} of samples 0 to 510 give the same record")
        print(f"  {name}: MU_SHIFT {mu:#04x}, shifts {info['shifts']:#04x}, "
              f"{early:#04x} without the last sample", flush=True)
        jobs.append((1, 8 + number, number, variant))
    return jobs


# MU_SHIFT of each boundary capture
BOUNDARY_MU_SHIFTS = (0x78, tm.RESET_MU_SHIFT, 0x57, tm.RESET_MU_SHIFT)


def write_chan(path, jobs):
    with open(path, "w") as handle:
        header(handle, "Meiningen-TXHM partition bench jobs: [7:0] run, [11:8] index, [13:12] part, [47:32] variant")
        for run, index, part, variant in jobs:
            handle.write(f"{run | (index << 8) | (part << 12) | (variant << 32):016x}\n")
        handle.write(f"{LINE_END << 56:016x}\n")


def main():
    parser = argparse.ArgumentParser(description="write the Meiningen-TXHM test vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    print("building the capture pool", flush=True)
    pool = build_pool()
    variants = Variants(pool)

    print("planning the top runs", flush=True)
    runs = make_runs(variants)
    jobs = chan_jobs(variants)
    overlap_runs = make_overlap_runs(variants)
    check_overlap_runs(overlap_runs, variants)
    runs += overlap_runs
    jobs += boundary_jobs(variants)
    caught = set()
    for run in runs:
        results, summary = expect(run, variants)
        reversed_results, reversed_summary = expect(run, variants, partition_order=(3, 2, 1, 0))
        # a stalled port keeps the first result, which depends on the order by design
        robust = sorted(results) == sorted(reversed_results) and summary == reversed_summary
        ready = all(run.consumer_of(phase) != CONSUMER_STALL for phase in range(len(run.sweeps)))
        if ready and not robust:
            raise SystemExit(f"{run.name}: results depend on the write-back order across partitions")
        caught |= sensitive_runs(run, variants, (results, summary))
        flagged = sorted({r[1] for r in results if r[2]})
        print(f"  {run.name}: {len(run.visits)} visits, {len(results)} results, "
              f"counters {summary}, flagged elements {flagged}", flush=True)
        write_run(os.path.join(args.out, f"top_{run.name}.hex"), run, results, summary)

    missed = {rule.__name__ for rule in FAULTY_RULES + FAULTY_MODELS} - caught
    if missed:
        raise SystemExit(f"no run tells a faulty neighbor or trend rule apart: {sorted(missed)}")
    print(f"  every faulty neighbor and trend rule changes some expected results: {sorted(caught)}", flush=True)

    print(f"writing {len(pool)} captures and {len(variants.table)} variants", flush=True)
    write_captures(os.path.join(args.out, "captures.hex"), pool)
    write_variants(os.path.join(args.out, "variants.hex"), variants)
    write_records(os.path.join(args.out, "records.hex"), variants)
    write_chan(os.path.join(args.out, "chan_plan.hex"), jobs)
    print("done", flush=True)


if __name__ == "__main__":
    main()
