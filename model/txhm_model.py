# Meiningen-TXHM reference model

"""Bit-exact reference model of Meiningen-TXHM.

The arithmetic follows the Meiningen-TXHM specification, sections
Correlation, LMS fit, Residual and regrowth (partition) and Top (collector,
snapshot count and trend, neighbor test, results port). Record and snapshot
layouts follow the Meiningen-TXHM interface, sections Result record and Trend
snapshot.

Partition use::

    from txhm_model import chan_record
    words, info = chan_record(ref, obs)            # element field 0
    words, info = chan_record(ref, obs, 0x57, element=37)

``ref`` and ``obs`` are lists of 512 tuples ``(I, Q)`` of signed 16-bit ints.
``words`` is the list of the four 64-bit record words (word 0 first), as the
partition offers them on ``wb_data``. ``info`` is a dict with the
intermediate values: ``delay``, ``peak``, ``mag`` (64 values), ``w1``,
``w3`` (tuples ``(I, Q)``), ``res_pwr``, ``hp_pwr``, ``gain``, ``fit_len``
(``M``), ``residual`` (list of ``(RI, RQ)``), ``ref_power``, ``ref_level``
and ``shifts`` (the step shifts of the fit, ``S3`` in bits 7:4).

Command line::

    python3 model/txhm_model.py CAPTURE.hex [--mu 0x69] [--element E] [-v]

reads a capture file (512 lines, one 64-bit beat per line in hex, as the
sample port carries it: reference I in bits 15:0, reference Q in 31:16,
observation I in 47:32, observation Q in 63:48) and prints the record words.
"""

import argparse
import sys

SAMPLES = 512
MAX_LAG = 64
ELEMENTS = 64
PARTITIONS = 4
REGROWTH_TAPS = (-1, 2, -3, 4, -3, 2, -1)
RESET_MU_SHIFT = 0x69
LEVEL_AT_RESET_SHIFTS = 161
MASK64 = (1 << 64) - 1


# saturation and field helpers
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# correlation
def correlate(ref, obs):
    """Return (delay, peak, mag list) per the Correlation section."""
    r8i = [s[0] >> 8 for s in ref]
    r8q = [s[1] >> 8 for s in ref]
    o8i = [s[0] >> 8 for s in obs]
    o8q = [s[1] >> 8 for s in obs]
    mags = []
    for lag in range(MAX_LAG):
        ci = 0
        cq = 0
        for n in range(lag, SAMPLES):
            ri = r8i[n - lag]
            rq = r8q[n - lag]
            ci += o8i[n] * ri + o8q[n] * rq
            cq += o8q[n] * ri - o8i[n] * rq
        mags.append((ci >> 10) ** 2 + (cq >> 10) ** 2)
    peak = max(mags)
    delay = mags.index(peak)
    return delay, peak, mags


# reference level and step shifts
def reference_power(ref):
    """Power of the reference from the top 8 bits of each component."""
    return sum((i >> 8) ** 2 + (q >> 8) ** 2 for i, q in ref)


def reference_level(power):
    """Log2 of the power in eighths: 8 k + the three bits below the leading one."""
    if power == 0:
        return 0
    padded = power << 3
    k = power.bit_length() - 1
    return 8 * k + ((padded >> k) & 7)


def step_shifts(ref, mu_shift):
    """Step shifts of the fit, MU_SHIFT moved by the reference level."""
    difference = reference_level(reference_power(ref)) - LEVEL_AT_RESET_SHIFTS
    shift1 = min(max((mu_shift & 0xF) + (difference >> 3), 0), 15)
    shift3 = min(max(((mu_shift >> 4) & 0xF) + ((3 * difference + 2) >> 3), 0), 15)
    return (shift3 << 4) | shift1


# third-order basis
def basis(xi, xq):
    power = min((xi * xi + xq * xq) >> 15, 32767)
    return (xi * power) >> 15, (xq * power) >> 15


# estimate and error of one pair
def pair_error(acc, xi, xq, zi, zq, yi, yq):
    w1i = acc[0] >> 10
    w1q = acc[1] >> 10
    w3i = acc[2] >> 10
    w3q = acc[3] >> 10
    si = w1i * xi - w1q * xq + w3i * zi - w3q * zq
    sq = w1i * xq + w1q * xi + w3i * zq + w3q * zi
    ei = sat(yi - sat(si >> 13, 16), 16)
    eq = sat(yq - sat(sq >> 13, 16), 16)
    return ei, eq


def lms_fit(ref, obs, delay, mu_shift, loop_delay=3, epochs=2):
    """Delayed LMS per the LMS fit section; returns the accumulators.

    mu_shift holds the step shifts as the fit uses them, S1 in bits 3:0
    and S3 in bits 7:4.

    Sample m is estimated with the updates of samples 0 to m - loop_delay.
    """
    shift1 = mu_shift & 0xF
    shift3 = (mu_shift >> 4) & 0xF
    count = SAMPLES - delay
    pairs = []
    for n in range(count):
        xi, xq = ref[n]
        zi, zq = basis(xi, xq)
        yi, yq = obs[n + delay]
        pairs.append((xi, xq, zi, zq, yi, yq))
    acc = [1 << 23, 0, 0, 0]
    pending = []
    history = []
    for m in range(epochs * count):
        # apply the update that has come round the loop
        if len(pending) >= loop_delay:
            apply_update(acc, pending.pop(0), shift1, shift3)
        xi, xq, zi, zq, yi, yq = pairs[m % count]
        ei, eq = pair_error(acc, xi, xq, zi, zq, yi, yq)
        history.append((ei, eq))
        g1i = ei * xi + eq * xq
        g1q = eq * xi - ei * xq
        g3i = ei * zi + eq * zq
        g3q = eq * zi - ei * zq
        pending.append((g1i, g1q, g3i, g3q))
    # drain the loop
    while pending:
        apply_update(acc, pending.pop(0), shift1, shift3)
    return acc, pairs, history


def apply_update(acc, grad, shift1, shift3):
    acc[0] = sat(acc[0] + (grad[0] >> shift1), 26)
    acc[1] = sat(acc[1] + (grad[1] >> shift1), 26)
    acc[2] = sat(acc[2] + (grad[2] >> shift3), 26)
    acc[3] = sat(acc[3] + (grad[3] >> shift3), 26)


# residual and regrowth
def residual(acc, pairs):
    values = [pair_error(acc, *p) for p in pairs]
    res_sum = 0
    hp_sum = 0
    for n, (ri, rq) in enumerate(values):
        res_sum += ri * ri + rq * rq
        fi = 0
        fq = 0
        for k, tap in enumerate(REGROWTH_TAPS):
            if n - k >= 0:
                fi += tap * values[n - k][0]
                fq += tap * values[n - k][1]
        fi >>= 4
        fq >>= 4
        hp_sum += fi * fi + fq * fq
    return usat(res_sum >> 8, 32), usat(hp_sum >> 8, 32), values


# record packing
def pack_record(element, delay, peak, w1, w3, res_pwr, hp_pwr, gain,
                failed=False, flag=False, count=0):
    word0 = (element & 0x3F) | (int(flag) << 6) | (int(failed) << 7)
    word0 |= (count & 0x1F) << 8
    if failed:
        return [word0, 0, 0, 0]
    word0 |= (delay & 0x3F) << 16
    word0 |= (peak & 0xFFFFFFFF) << 32
    word1 = to_unsigned(w1[0], 16)
    word1 |= to_unsigned(w1[1], 16) << 16
    word1 |= to_unsigned(w3[0], 16) << 32
    word1 |= to_unsigned(w3[1], 16) << 48
    word2 = (res_pwr & 0xFFFFFFFF) | ((hp_pwr & 0xFFFFFFFF) << 32)
    word3 = gain & 0xFFFF
    return [word0, word1, word2, word3]


def failed_record(element):
    return pack_record(element, 0, 0, (0, 0), (0, 0), 0, 0, 0, failed=True)


def chan_record(ref, obs, mu_shift=RESET_MU_SHIFT, element=0):
    """Run the partition pipeline on one capture pair.

    ref, obs: 512 tuples (I, Q), signed 16-bit.
    mu_shift: MU_SHIFT value, [3:0] w1 step shift, [7:4] w3 step shift, at
    the reference level of -8 dBFS; step_shifts() moves them by the level.
    element: value of the element field of word 0 (16p + index).
    Returns (words, info): four 64-bit record words and a dict of the
    intermediate values (delay, peak, mag, w1, w3, res_pwr, hp_pwr, gain,
    fit_len, residual, errors, ref_power, ref_level, shifts).
    """
    if len(ref) != SAMPLES or len(obs) != SAMPLES:
        raise ValueError("a capture holds exactly 512 samples")
    delay, peak, mags = correlate(ref, obs)
    power = reference_power(ref)
    shifts = step_shifts(ref, mu_shift)
    acc, pairs, history = lms_fit(ref, obs, delay, shifts)
    w1 = (acc[0] >> 10, acc[1] >> 10)
    w3 = (acc[2] >> 10, acc[3] >> 10)
    res_pwr, hp_pwr, values = residual(acc, pairs)
    gain = usat((w1[0] ** 2 + w1[1] ** 2) >> 13, 16)
    words = pack_record(element, delay, peak, w1, w3, res_pwr, hp_pwr, gain)
    info = {
        "delay": delay,
        "peak": peak,
        "mag": mags,
        "w1": w1,
        "w3": w3,
        "res_pwr": res_pwr,
        "hp_pwr": hp_pwr,
        "gain": gain,
        "fit_len": len(pairs),
        "residual": values,
        "errors": history,
        "ref_power": power,
        "ref_level": reference_level(power),
        "shifts": shifts,
    }
    return words, info


# trend snapshot
def snapshot(words):
    """Return the 128-bit trend snapshot of a record."""
    res_pwr = words[2] & 0xFFFFFFFF
    hp_pwr = words[2] >> 32
    gain = words[3] & 0xFFFF
    value = words[1]
    value |= gain << 64
    value |= hp_pwr << 80
    value |= (res_pwr >> 16) << 112
    return value


def snapshot_gain(value):
    return (value >> 64) & 0xFFFF


# capture beats
def pack_beat(ref_sample, obs_sample):
    beat = to_unsigned(ref_sample[0], 16)
    beat |= to_unsigned(ref_sample[1], 16) << 16
    beat |= to_unsigned(obs_sample[0], 16) << 32
    beat |= to_unsigned(obs_sample[1], 16) << 48
    return beat


def unpack_beat(beat):
    ref_sample = (to_signed(beat, 16), to_signed(beat >> 16, 16))
    obs_sample = (to_signed(beat >> 32, 16), to_signed(beat >> 48, 16))
    return ref_sample, obs_sample


def read_capture(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                beats.append(int(text, 16))
    if len(beats) != SAMPLES:
        raise ValueError(f"{path}: {len(beats)} beats, expected {SAMPLES}")
    ref = []
    obs = []
    for beat in beats:
        ref_sample, obs_sample = unpack_beat(beat)
        ref.append(ref_sample)
        obs.append(obs_sample)
    return ref, obs


def capture_words(samples):
    """Return the 256 capture SRAM words of one capture (sample 2a low)."""
    words = []
    for a in range(SAMPLES // 2):
        low = samples[2 * a]
        high = samples[2 * a + 1]
        word = to_unsigned(low[0], 16) | (to_unsigned(low[1], 16) << 16)
        word |= to_unsigned(high[0], 16) << 32
        word |= to_unsigned(high[1], 16) << 48
        words.append(word)
    return words


# array geometry and visit order
def neighbors(element):
    row, column = divmod(element, 8)
    result = []
    if row > 0:
        result.append(element - 8)
    if row < 7:
        result.append(element + 8)
    if column > 0:
        result.append(element - 1)
    if column < 7:
        result.append(element + 1)
    return result


def visit_order(mask=(1 << 64) - 1):
    return [16 * (i % 4) + i // 4 for i in range(64) if (mask >> (16 * (i % 4) + i // 4)) & 1]


def elem_cycle_estimate(lags_per_cycle, delay=0, fill=13):
    """Element time in clk_core cycles from the Element time schedule."""
    count = SAMPLES - delay
    passes = MAX_LAG // lags_per_cycle
    correlation = passes * (SAMPLES + fill)
    fit = 2 * 2 * count
    regrowth = 4 * count
    return correlation + fit + regrowth


class TopModel:
    """Transaction-level model of the top's collector, trend and results.

    Records enter through writeback() in the order the collector writes
    them. Every write-back is followed by its neighbor test in the same
    order. The results port is modelled by mark(), and a consumer by
    send_next(). Cycle timing is not modelled, so the outcome of
    DROPS depends on the bench's ordering of send_next() and writeback().
    """

    def __init__(self, threshold=0x200, neighbor_rule=None):
        self.threshold = threshold
        self.neighbor_rule = neighbor_rule or neighbors
        self.count = [0] * ELEMENTS
        self.flag = [False] * ELEMENTS
        self.drift = [0] * ELEMENTS
        self.state = [None] * ELEMENTS
        self.trend = [[None] * 16 for _ in range(ELEMENTS)]
        self.marked = [False] * ELEMENTS
        self.done = 0
        self.cap_fails = 0
        self.drops = 0

    def reset_core(self):
        self.count = [0] * ELEMENTS
        self.flag = [False] * ELEMENTS
        self.drift = [0] * ELEMENTS
        self.marked = [False] * ELEMENTS
        self.done = 0
        self.cap_fails = 0
        self.drops = 0

    # collector
    def writeback(self, element, words):
        count = self.count[element]
        self.state[element] = list(words)
        slot = count if count < 16 else count - 16
        self.trend[element][slot] = snapshot(words)
        self.count[element] = 16 if count == 31 else count + 1
        self.done = min(self.done + 1, 0xFFFFFFFF)
        self.neighbor_test(element)

    def capture_failed(self, element):
        self.state[element] = failed_record(element)
        self.cap_fails = min(self.cap_fails + 1, 0xFFFFFFFF)
        self.mark(element)

    # neighbor test
    def newest_oldest(self, element):
        count = self.count[element]
        newest = (count - 1) % 16
        oldest = 0 if count < 16 else count - 16
        return self.trend[element][newest], self.trend[element][oldest]

    def neighbor_test(self, element):
        count = self.count[element]
        newest, oldest = self.newest_oldest(element)
        self.drift[element] = snapshot_gain(newest) - snapshot_gain(oldest)
        counting = [n for n in self.neighbor_rule(element) if self.count[n] != 0]
        k = len(counting)
        total = sum(self.drift[n] for n in counting)
        flag = count >= 4 and k >= 1
        flag = flag and abs(k * self.drift[element] - total) > k * self.threshold
        self.flag[element] = flag
        self.mark(element)

    def alarm(self):
        return any(self.flag)

    def flags_word(self):
        value = 0
        for element in range(ELEMENTS):
            if self.flag[element]:
                value |= 1 << element
        return value

    # results port
    def mark(self, element):
        if self.marked[element]:
            self.drops = min(self.drops + 1, 0xFFFFFFFF)
        self.marked[element] = True

    def pending(self):
        return [e for e in range(ELEMENTS) if self.marked[e]]

    def result(self, element):
        words = list(self.state[element])
        words[0] &= ~((1 << 6) | (0x1F << 8))
        words[0] |= int(self.flag[element]) << 6
        words[0] |= (self.count[element] & 0x1F) << 8
        return words

    def send_next(self):
        marked = self.pending()
        if not marked:
            return None
        element = marked[0]
        self.marked[element] = False
        return element, self.result(element)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Meiningen-TXHM partition record of one capture")
    parser.add_argument("capture", help="capture hex file, 512 beats")
    parser.add_argument("--mu", default=hex(RESET_MU_SHIFT), help=f"MU_SHIFT value (default {RESET_MU_SHIFT:#04x})")
    parser.add_argument("--element", type=int, default=0, help="element field (default 0)")
    parser.add_argument("-v", "--verbose", action="store_true", help="print intermediate values")
    args = parser.parse_args(argv)
    ref, obs = read_capture(args.capture)
    words, info = chan_record(ref, obs, int(args.mu, 0), args.element)
    for index, word in enumerate(words):
        print(f"word{index} {word:016x}")
    if args.verbose:
        print(f"delay {info['delay']} peak {info['peak']}")
        print(f"w1 {info['w1']} w3 {info['w3']} gain {info['gain']}")
        print(f"res_pwr {info['res_pwr']} hp_pwr {info['hp_pwr']} fit_len {info['fit_len']}")
        print(f"ref_power {info['ref_power']} ref_level {info['ref_level']} shifts {info['shifts']:#04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
