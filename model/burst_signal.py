# Burst signal generator

import math
from collections import namedtuple

import numpy as np

import bdm_model as model

ROLL_OFF = 0.35
PULSE_SPAN = 8
RADIUS = 1024.0

Offsets = namedtuple("Offsets", "frequency phase timing clock_ppm")


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(math.pi * ROLL_OFF * t) / safe
    limit = math.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    pulse = np.where(singular, limit, pulse)
    return np.where(np.abs(t) <= PULSE_SPAN, pulse, 0.0)


def root_raised_cosine_taps():
    """Unit-energy root raised cosine at two samples a symbol."""
    t = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1) / 2.0
    beta = ROLL_OFF
    taps = np.empty_like(t)
    for index, value in enumerate(t):
        if abs(value) < 1e-12:
            taps[index] = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(value) - 1.0 / (4.0 * beta)) < 1e-9:
            taps[index] = beta / math.sqrt(2.0) * (
                (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
        else:
            numerator = (math.sin(math.pi * value * (1.0 - beta))
                         + 4.0 * beta * value * math.cos(math.pi * value * (1.0 + beta)))
            taps[index] = numerator / (math.pi * value * (1.0 - (4.0 * beta * value) ** 2))
    return taps / math.sqrt(np.sum(taps ** 2))


def random_points(rng, modulation, count):
    points, _ = model.constellation(modulation)
    indices = rng.integers(0, len(points), size=count)
    return [points[k] for k in indices]


def burst_points(rng, modulation, length):
    """Transmitted decision points of a burst, preamble included."""
    points = random_points(rng, modulation, length)
    half = length // 2
    for i in range(model.PREAMBLE_LENGTH):
        points[half - 16 + i] = model.preamble_point(i)
    return points


def make_burst(rng, modulation, length, esn0_db, offsets, amplitude=1.0):
    """Quantized words of a burst and its transmitted points.

    Es/N0 is taken at the nominal radius, so amplitude scales the signal alone.
    """
    points = burst_points(rng, modulation, length)
    symbols = np.array([complex(p[0], p[1]) for p in points]) / 256.0
    symbols = symbols / np.abs(symbols)

    # Shape at two samples a symbol
    sample_index = np.arange(2 * length)
    time = (sample_index * (1.0 + offsets.clock_ppm * 1e-6) - offsets.timing) / 2.0
    signal = np.zeros(2 * length, dtype=complex)
    for k in range(length):
        near = np.abs(time - k) <= PULSE_SPAN
        signal[near] += symbols[k] * raised_cosine(time[near] - k)
    signal *= RADIUS * amplitude

    # Apply the carrier offsets, from the burst's centre
    centre = time - length / 2.0
    signal *= np.exp(2j * math.pi * (offsets.phase / 360.0 + offsets.frequency * centre))

    # Add matched-filtered noise
    if esn0_db is not None:
        sigma = RADIUS / math.sqrt(10.0 ** (esn0_db / 10.0))
        span = 2 * PULSE_SPAN
        white = (rng.standard_normal(2 * length + 2 * span)
                 + 1j * rng.standard_normal(2 * length + 2 * span)) * sigma / math.sqrt(2.0)
        signal += np.convolve(white, root_raised_cosine_taps(), mode="valid")[:2 * length]

    # Quantize to 12 bits
    parts_i = np.clip(np.floor(signal.real + 0.5), -2048, 2047).astype(int)
    parts_q = np.clip(np.floor(signal.imag + 0.5), -2048, 2047).astype(int)
    words = [(int(parts_i[2 * n]), int(parts_q[2 * n]),
              int(parts_i[2 * n + 1]), int(parts_q[2 * n + 1]))
             for n in range(length)]
    return words, points
