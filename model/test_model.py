# Meiningen-TXHM model tests

import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txhm_model as tm
import txhm_stimulus as stim

# Converged means a residual power at most twice the noise floor of the
# capture and every coefficient within 0.01 of the true value.
FLOOR_RATIO = 2.0
COEFF_ERROR = 0.01
LEVELS = (-6, -8, -10)
SEEDS = 4


def random_capture(rng, amplitude=32767):
    ref = [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(512)]
    obs = [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(512)]
    return ref, obs


# independent complex form of the correlation
def correlate_complex(ref, obs):
    r8 = [complex(i >> 8, q >> 8) for i, q in ref]
    o8 = [complex(i >> 8, q >> 8) for i, q in obs]
    mags = []
    for lag in range(64):
        total = sum(o8[n] * r8[n - lag].conjugate() for n in range(lag, 512))
        ci = int(total.real)
        cq = int(total.imag)
        mags.append((ci >> 10) ** 2 + (cq >> 10) ** 2)
    return mags


# independent complex form of the delayed LMS
def lms_complex(ref, obs, delay, mu_shift):
    count = 512 - delay
    shift1 = mu_shift & 15
    shift3 = mu_shift >> 4
    states = [(1 << 23, 0, 0, 0)]
    updates = []
    for m in range(2 * count):
        n = m % count
        x = complex(*ref[n])
        power = min((ref[n][0] ** 2 + ref[n][1] ** 2) >> 15, 32767)
        z = complex((ref[n][0] * power) >> 15, (ref[n][1] * power) >> 15)
        # accumulators after the updates of samples 0 to m - 3
        acc = states[max(0, m - 2)]
        w1 = complex(acc[0] >> 10, acc[1] >> 10)
        w3 = complex(acc[2] >> 10, acc[3] >> 10)
        estimate = w1 * x + w3 * z
        yi, yq = obs[n + delay]
        ei = tm.sat(yi - tm.sat(int(estimate.real) >> 13, 16), 16)
        eq = tm.sat(yq - tm.sat(int(estimate.imag) >> 13, 16), 16)
        e = complex(ei, eq)
        g1 = e * x.conjugate()
        g3 = e * z.conjugate()
        updates.append((int(g1.real), int(g1.imag), int(g3.real), int(g3.imag)))
        # state after update m - 2 becomes available for sample m + 1
        if m >= 2:
            states.append(step(states[-1], updates[m - 2], shift1, shift3))
    last = states[-1]
    for index in range(len(states) - 1, 2 * count):
        last = step(last, updates[index], shift1, shift3)
    return last


def step(acc, grad, shift1, shift3):
    return (
        tm.sat(acc[0] + (grad[0] >> shift1), 26),
        tm.sat(acc[1] + (grad[1] >> shift1), 26),
        tm.sat(acc[2] + (grad[2] >> shift3), 26),
        tm.sat(acc[3] + (grad[3] >> shift3), 26),
    )


def test_primitives():
    assert tm.sat(40000, 16) == 32767
    assert tm.sat(-40000, 16) == -32768
    assert tm.usat(-5, 32) == 0
    assert tm.usat(1 << 33, 32) == 0xFFFFFFFF
    assert (-1) >> 8 == -1
    assert (-257) >> 8 == -2
    assert tm.basis(-32768, -32768) == (-32767, -32767)
    assert tm.basis(32767, 0) == (32765, 0)
    assert tm.basis(0x4000, 0) == (0x1000, 0)


def test_correlation_matches_complex_form():
    rng = random.Random(3)
    for amplitude in (32767, 3000):
        ref, obs = random_capture(rng, amplitude)
        delay, peak, mags = tm.correlate(ref, obs)
        assert mags == correlate_complex(ref, obs)
        assert peak == max(mags)
        assert delay == mags.index(peak)


def test_correlation_finds_delay():
    for delay in (0, 1, 31, 62, 63):
        ref, obs = stim.capture_pair(delay + 7, -8, delay, complex(0.9, 0.2), complex(-0.1, 0.0))
        found, peak, mags = tm.correlate(ref, obs)
        assert found == delay, (delay, found)
        assert peak > 0


def test_correlation_zero_and_tie():
    zero = [(0, 0)] * 512
    assert tm.correlate(zero, zero)[:2] == (0, 0)
    # values below one LSB of r8 vanish
    small = [(255, -256)] * 512
    delay, peak, mags = tm.correlate(small, [(0, 0)] * 512)
    assert (delay, peak) == (0, 0)
    # a constant capture ties many lags, and the lowest wins
    flat = [(8192, 0)] * 512
    delay, peak, mags = tm.correlate(flat, flat)
    assert delay == 0 and peak == mags[0]


def test_correlation_full_scale_fits():
    worst = [(-32768, -32768)] * 512
    delay, peak, mags = tm.correlate(worst, worst)
    assert peak < (1 << 30)
    assert max(mags) == peak
    opposite = [(32767, -32768)] * 512
    delay, peak, mags = tm.correlate(worst, opposite)
    assert peak < (1 << 30)


# independent form of the reference level from the float mantissa
def level_from_mantissa(power):
    if power == 0:
        return 0
    mantissa, exponent = math.frexp(power)
    return 8 * (exponent - 1) + int((2 * mantissa - 1) * 8)


def test_reference_level_matches_mantissa_form():
    rng = random.Random(5)
    powers = list(range(64)) + [1 << 24, (1 << 24) - 1] + [rng.randrange(1 << 25) for _ in range(2000)]
    for power in powers:
        assert tm.reference_level(power) == level_from_mantissa(power), power
    ref, obs = random_capture(rng, 3000)
    assert tm.reference_power(ref) == sum((i >> 8) ** 2 + (q >> 8) ** 2 for i, q in ref)


def test_step_shifts_follow_the_level():
    # the reset value stands unchanged at -8 dBFS
    for capture in convergence_captures((-8,), 2 * SEEDS):
        assert tm.step_shifts(capture[6], tm.RESET_MU_SHIFT) == tm.RESET_MU_SHIFT, capture[:3]
    # one octave of power moves S1 by one and S3 by three
    shifts = []
    for octave in range(19, 23):
        ref = [(-32768, 0)] * (1 << (octave - 14)) + [(0, 0)] * (512 - (1 << (octave - 14)))
        assert tm.reference_power(ref) == 1 << octave
        shifts.append(tm.step_shifts(ref, tm.RESET_MU_SHIFT))
    print("  shifts from 0x69 at powers 2^19 to 2^22: " + " ".join(f"{value:#04x}" for value in shifts))
    assert [value & 0xF for value in shifts] == [7, 8, 9, 10]
    assert [value >> 4 for value in shifts] == [2, 5, 8, 11]
    # both shifts clamp at 0 and 15
    assert tm.step_shifts([(0, 0)] * 512, 0x69) == 0x00
    assert tm.step_shifts([(-32768, -32768)] * 512, 0x69) == 0xFC
    assert tm.step_shifts([(-32768, -32768)] * 512, 0xFF) == 0xFF


def test_lms_matches_complex_form():
    rng = random.Random(9)
    cases = [
        (stim.capture_pair(21, -8, 5, complex(0.8, -0.3), complex(-0.15, 0.05)), tm.RESET_MU_SHIFT),
        (stim.capture_pair(22, -6, 40, complex(1.05, 0.1), complex(-0.2, 0.0), kind="tone"), 0x68),
        (random_capture(rng), 0x00),
        (random_capture(rng), 0xFF),
    ]
    for (ref, obs), mu in cases:
        delay = tm.correlate(ref, obs)[0]
        acc = tm.lms_fit(ref, obs, delay, mu)[0]
        assert tuple(acc) == lms_complex(ref, obs, delay, mu), hex(mu)


def test_record_layout():
    words = tm.pack_record(37, 63, 0x3FFFFFFF, (-1, 2), (-32768, 32767), 0x12345678, 0x9ABCDEF0, 0xFFFF)
    assert words[0] == (37 | (63 << 16) | (0x3FFFFFFF << 32))
    assert words[1] == 0xFFFF | (2 << 16) | (0x8000 << 32) | (0x7FFF << 48)
    assert words[2] == 0x12345678 | (0x9ABCDEF0 << 32)
    assert words[3] == 0xFFFF
    value = tm.snapshot(words)
    assert value & tm.MASK64 == words[1]
    assert (value >> 64) & 0xFFFF == 0xFFFF
    assert (value >> 80) & 0xFFFFFFFF == 0x9ABCDEF0
    assert value >> 112 == 0x1234
    failed = tm.failed_record(50)
    assert failed == [50 | 0x80, 0, 0, 0]


def test_saturation_full_scale():
    # full-scale opposite observation drives w1 to its limit
    ref = [(-32768, -32768)] * 512
    obs = [(32767, 32767)] * 512
    words, info = tm.chan_record(ref, obs, 0x00)
    assert info["w1"] == (-32768, 0)
    assert info["gain"] == 0xFFFF
    # a silent reference leaves the observation as the residual
    silent = [(0, 0)] * 512
    words, info = tm.chan_record(silent, [(-32768, -32768)] * 512)
    assert (info["delay"], info["peak"]) == (0, 0)
    assert info["res_pwr"] == 0xFFFFFFFF
    assert info["hp_pwr"] < 0xFFFFFFFF
    alternating = [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(512)]
    # the filter gain of 16 keeps hp_pwr just below the 32-bit limit
    words, info = tm.chan_record(silent, alternating)
    assert 0xF0000000 < info["hp_pwr"] < 0xFFFFFFFF
    assert info["res_pwr"] == (512 * (32767 ** 2 + 32768 ** 2)) >> 8
    # a full-scale random capture keeps every field in range
    rng = random.Random(4)
    ref, obs = random_capture(rng)
    words, info = tm.chan_record(ref, obs, 0x00)
    assert all(0 <= w <= tm.MASK64 for w in words)
    assert 0 <= info["hp_pwr"] <= 0xFFFFFFFF
    # large w1 saturates the gain
    words = tm.pack_record(0, 0, 0, (-32768, -32768), (0, 0), 0, 0, tm.usat((2 * 32768 ** 2) >> 13, 16))
    assert words[3] == 0xFFFF


def convergence_captures(levels, seeds):
    rng = random.Random(11)
    captures = []
    for seed in range(seeds):
        for level in levels:
            w1 = cmath.rect(rng.uniform(0.8, 1.1), rng.uniform(-0.3, 0.3))
            w3 = cmath.rect(rng.uniform(0.05, 0.2), math.pi + rng.uniform(-0.3, 0.3))
            delay = rng.randrange(0, 64)
            kind = "tone" if seed % 2 else "ofdm"
            ref, obs = stim.capture_pair(100 + seed, level, delay, w1, w3, kind=kind)
            floor = stim.noise_floor(ref, obs, delay, w1, w3)
            captures.append((kind, level, seed, delay, w1, w3, ref, obs, floor))
    return captures


def converged(capture, mu_shift, report=None):
    kind, level, seed, delay, w1, w3, ref, obs, floor = capture
    words, info = tm.chan_record(ref, obs, mu_shift)
    error1 = abs(complex(*info["w1"]) / 8192 - w1)
    error3 = abs(complex(*info["w3"]) / 8192 - w3)
    ratio = info["res_pwr"] / max(floor, 1)
    good = info["delay"] == delay and ratio <= FLOOR_RATIO and max(error1, error3) < COEFF_ERROR
    if report is not None:
        report.append(
            f"  mu {mu_shift:#04x} {kind:4s} {level:3d} dBFS D {delay:2d} res_pwr {info['res_pwr']:8d} "
            f"floor {floor:5d} w1 err {error1:.4f} w3 err {error3:.4f} {'converged' if good else 'NOT converged'}"
        )
    return good


def convergence(mu_shift, levels, seeds, report):
    failures = []
    for capture in convergence_captures(levels, seeds):
        if not converged(capture, mu_shift, report):
            failures.append(capture[:3])
    return failures


def test_convergence_reset_mu_shift():
    report = []
    failures = convergence(tm.RESET_MU_SHIFT, LEVELS, SEEDS, report)
    print("\n".join(report))
    assert not failures, (f"{tm.RESET_MU_SHIFT:#04x} not converged in {len(failures)} of "
                          f"{SEEDS * len(LEVELS)} captures")


# claims of the interface, section Registers
def test_convergence_reset_value_at_minus_8_dbfs():
    assert tm.RESET_MU_SHIFT == 0x69
    report = []
    failures = convergence(tm.RESET_MU_SHIFT, (-8,), 2 * SEEDS, report)
    print("\n".join(report))
    assert not failures, f"{tm.RESET_MU_SHIFT:#04x} not converged in {len(failures)} captures"


def test_convergence_mu_shift_0x57_at_minus_10_dbfs():
    report = []
    failures = convergence(0x57, (-10,), 2 * SEEDS, report)
    print("\n".join(report))
    assert not failures, f"0x57 not converged in {len(failures)} captures"


def test_convergence_mu_shift_0x78_at_minus_6_dbfs():
    report = []
    failures = convergence(0x78, (-6,), 2 * SEEDS, report)
    print("\n".join(report))
    assert not failures, f"0x78 not converged in {len(failures)} captures"


def test_element_cycle_estimate():
    figures = {lags: tm.elem_cycle_estimate(lags) for lags in (2, 4, 8)}
    for lags, cycles in figures.items():
        print(f"  LAGS_PER_CYCLE {lags}: about {cycles} clk_core cycles at D = 0")
    assert abs(figures[4] - 12700) < 400
    assert abs(figures[8] - 8400) < 400
    assert figures[2] > 16000


def test_top_counts_and_flags():
    top = tm.TopModel(threshold=0x200)
    record = tm.pack_record(9, 3, 100, (8192, 0), (0, 0), 10, 5, 8192)
    # count wraps from 31 to 16 and slot follows it
    for index in range(40):
        top.writeback(9, record)
        assert top.count[9] == (index + 1 if index < 31 else 16 + index - 31)
    assert top.count[9] == 24
    # drift of an isolated element never flags
    assert not top.flag[9]
    # a drifting element among steady neighbors flags from its fourth snapshot
    top = tm.TopModel(threshold=0x200)
    for sweep in range(5):
        for element in (1, 8, 9, 10, 17):
            gain = 8192 - (sweep * 0x180 if element == 9 else 0)
            words = tm.pack_record(element, 0, 0, (8192, 0), (0, 0), 0, 0, gain)
            top.writeback(element, words)
        expected = sweep >= 3 and sweep * 0x180 > 0x200
        assert top.flag[9] == expected, (sweep, top.drift[9])
    assert top.alarm()


def run_all():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = []
    for name, function in tests:
        start = time.time()
        print(f"RUN  {name}", flush=True)
        try:
            function()
        except AssertionError as error:
            failed.append(name)
            print(f"FAIL {name}: {error}", flush=True)
            continue
        print(f"PASS {name} ({time.time() - start:.1f} s)", flush=True)
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
