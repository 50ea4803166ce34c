# Meiningen-TXHM capture stimulus

"""Synthetic capture pairs for the model tests and the test vectors.

The reference is a multi-tone or OFDM-like complex signal at a given RMS
level in dBFS. The envelope is clipped at a crest factor of 7 dB, and never above 30,000,
as a transmitter's crest factor reduction would do. The observation is the
element's response
``w1 x + w3 x |x|^2 / 2^30`` to the reference, delayed by ``delay`` samples,
with Gaussian noise, rounded and clamped to 16 bits.
"""

import cmath
import math
import random

import txhm_model as tm

HISTORY = 64


def multitone(rng, length, tones=24, band=0.2):
    freqs = [rng.uniform(-band, band) for _ in range(tones)]
    phases = [rng.uniform(0.0, 2.0 * math.pi) for _ in range(tones)]
    values = []
    for n in range(length):
        angle = [2.0 * math.pi * f * n + p for f, p in zip(freqs, phases)]
        values.append(complex(sum(math.cos(a) for a in angle), sum(math.sin(a) for a in angle)))
    return values


def ofdm(rng, length, size=64, used=20):
    carriers = [k for k in range(-used, used + 1) if k != 0]
    values = []
    while len(values) < length:
        symbol = {k: complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for k in carriers}
        for n in range(size):
            values.append(sum(v * cmath.exp(2j * math.pi * k * n / size) for k, v in symbol.items()))
    return values[:length]


def quantize(value):
    return (tm.sat(round(value.real), 16), tm.sat(round(value.imag), 16))


def scale_to(values, dbfs, crest_db=7.0, limit=30000.0):
    rms = math.sqrt(sum(abs(v) ** 2 for v in values) / len(values))
    factor = 32768.0 * 10.0 ** (dbfs / 20.0) / rms
    # clip the envelope as a transmitter's crest factor reduction would
    peak = min(32768.0 * 10.0 ** ((dbfs + crest_db) / 20.0), limit)
    scaled = []
    for value in values:
        value *= factor
        if abs(value) > peak:
            value *= peak / abs(value)
        scaled.append(value)
    return scaled


def response(sample, w1, w3):
    x = complex(*sample)
    return w1 * x + w3 * x * abs(x) ** 2 / 2.0 ** 30


def capture_pair(seed, dbfs, delay, w1, w3, kind="ofdm", noise_rms=4.0):
    """Return (ref, obs): 512 (I, Q) tuples each."""
    rng = random.Random(seed)
    length = tm.SAMPLES + HISTORY
    source = ofdm(rng, length) if kind == "ofdm" else multitone(rng, length)
    stream = [quantize(v) for v in scale_to(source, dbfs)]
    ref = stream[HISTORY:]
    obs = []
    for n in range(tm.SAMPLES):
        value = response(stream[HISTORY + n - delay], w1, w3)
        value += complex(rng.gauss(0.0, noise_rms), rng.gauss(0.0, noise_rms))
        obs.append(quantize(value))
    return ref, obs


def noise_floor(ref, obs, delay, w1, w3):
    """Residual power of the capture with the true coefficients and no updates."""
    acc = [
        round(w1.real * 2 ** 23),
        round(w1.imag * 2 ** 23),
        round(w3.real * 2 ** 23),
        round(w3.imag * 2 ** 23),
    ]
    pairs = []
    for n in range(tm.SAMPLES - delay):
        xi, xq = ref[n]
        zi, zq = tm.basis(xi, xq)
        yi, yq = obs[n + delay]
        pairs.append((xi, xq, zi, zq, yi, yq))
    return tm.residual(acc, pairs)[0]
