#!/usr/bin/env python3
# Farrow coefficient design

import math
import sys

import numpy as np

import bdm_model as model
from burst_signal import raised_cosine

DESIGN_ESN0_DB = 20.0
ISI_SPAN = 12
MU_GRID = (np.arange(256) + 0.5) / 256.0
TIMING_GRID = np.linspace(-0.5, 0.5, 21)
NODES = np.arange(-1, 3)


def lagrange_cubic():
    """Cubic Lagrange interpolator on the nodes -1, 0, 1, 2."""
    table = np.zeros((4, 4))
    for i, node in enumerate(NODES):
        basis = np.poly1d([1.0])
        for other in NODES:
            if other != node:
                basis = basis * np.poly1d([1.0, -other]) / (node - other)
        coefficients = basis.coefficients[::-1]
        table[:len(coefficients), i] = coefficients
    return table


def windowed_sinc_fit(taps):
    """Least-squares cubic in mu of each tap of a Hann-windowed sinc."""
    powers = np.vstack([MU_GRID ** m for m in range(4)]).T
    table = np.zeros((4, taps))
    for i in range(taps):
        t = MU_GRID - (i - (taps // 2 - 1))
        target = np.sinc(t) * 0.5 * (1.0 + np.cos(np.pi * t / (taps // 2)))
        table[:, i], *_ = np.linalg.lstsq(powers, target, rcond=None)
    return table


def pulse_matrix(indices, position, symbols):
    """Weight of each symbol in each sample, symbol 0 at sample position."""
    times = (np.asarray(indices, dtype=float) - position) / 2.0
    return np.array([[raised_cosine(t - k) for k in symbols] for t in times])


def noise_matrix(indices):
    """Correlation of matched-filtered noise between samples."""
    return np.array([[raised_cosine((a - b) / 2.0) for b in indices] for a in indices])


def tap_weights(table, mu):
    return (mu ** np.arange(4)) @ table


def pulse_error_form():
    """Mean square error of the 4-tap interpolant against the symbol, as a quadratic form."""
    symbols = range(-ISI_SPAN, ISI_SPAN + 1)
    normal = np.zeros((16, 16))
    target = np.zeros(16)
    for mu in MU_GRID:
        pulse = pulse_matrix(NODES, mu, symbols)
        powers = np.kron((mu ** np.arange(4))[:, None], np.eye(4))
        normal += powers @ pulse @ pulse.T @ powers.T
        target += powers @ pulse[:, ISI_SPAN]
    return normal / len(MU_GRID), target / len(MU_GRID)


def pulse_fit():
    """4-tap table whose interpolant best matches the symbol at its instant."""
    normal, target = pulse_error_form()
    return np.linalg.solve(normal, target).reshape(4, 4)


def signed_digits(value):
    """Nonzero digits of value in canonical signed-digit form."""
    value = abs(value)
    count = 0
    while value:
        if value & 1:
            count += 1
            value = value - 1 if value & 3 == 1 else value + 1
        value >>= 1
    return count


def signed_digit_fit(digits=3, reach=300):
    """Pulse fit with H_0 = (0, 1024, 0, 0) and every coefficient of at most digits signed digits."""
    normal, target = pulse_error_form()

    def error(values):
        scaled = np.asarray(values, dtype=float) / 1024.0
        return scaled @ normal @ scaled - 2.0 * target @ scaled

    # Start from the rounded fit and move one coefficient at a time
    allowed = [v for v in range(-4096, 4097) if signed_digits(v) <= digits]
    values = [min(allowed, key=lambda v: abs(v - start)) for start in np.ravel(quantize(pulse_fit()))]
    values[:4] = [0, 1024, 0, 0]
    best = error(values)
    improved = True
    while improved:
        improved = False
        for index in range(4, 16):
            for candidate in allowed:
                if abs(candidate - values[index]) > reach:
                    continue
                trial = values[:index] + [candidate] + values[index + 1:]
                trial_error = error(trial)
                if trial_error < best - 1e-12:
                    best, values, improved = trial_error, trial, True
    return np.asarray(values, dtype=float).reshape(4, 4) / 1024.0


def first_symbol_weights(table, timing, fill):
    """Weights on x[0] to x[3] that give the interpolant of symbol 0."""
    base = math.floor(timing)
    weights = tap_weights(table, timing - base)
    effective = np.zeros(4)
    for i, index in enumerate(range(base - 1, base + 3)):
        if index >= 0:
            effective[index] += weights[i]
        elif index == -1:
            effective[:2] += weights[i] * np.asarray(fill)
    return effective


def first_symbol_sinr(table, timing, fill):
    """SINR of symbol 0 of a burst, which has no symbols ahead of it."""
    indices = range(4)
    weights = first_symbol_weights(table, timing, fill)
    pulse = pulse_matrix(indices, timing, range(ISI_SPAN + 1))
    noise = 10.0 ** (-DESIGN_ESN0_DB / 10.0) * noise_matrix(indices)
    gain = weights @ pulse[:, 0]
    isi = np.sum((weights @ pulse[:, 1:]) ** 2)
    return gain * gain / (isi + weights @ noise @ weights)


def start_fill(table):
    """Prediction of x[-1] from x[0] and x[1], least mean square error of symbol 0."""
    indices = range(4)
    noise = 10.0 ** (-DESIGN_ESN0_DB / 10.0) * noise_matrix(indices)
    normal = np.zeros((2, 2))
    target = np.zeros(2)
    for timing in TIMING_GRID:
        fixed = first_symbol_weights(table, timing, (0.0, 0.0))
        spread = first_symbol_weights(table, timing, (1.0, 0.0)) - fixed
        along = np.vstack([spread, np.roll(spread, 1)])
        pulse = pulse_matrix(indices, timing, range(ISI_SPAN + 1))
        covariance = pulse @ pulse.T + noise
        normal += along @ covariance @ along.T
        target += along @ (pulse[:, 0] - covariance @ fixed)
    return np.linalg.solve(normal, target)


def interior_isi_db(table, mu):
    """Signal to intersymbol interference of the interpolant at mu, in dB."""
    symbols = range(-ISI_SPAN, ISI_SPAN + 1)
    response = tap_weights(table, mu) @ pulse_matrix(NODES, mu, symbols)
    gain = response[ISI_SPAN]
    return 10.0 * math.log10(gain * gain / (np.sum(response ** 2) - gain * gain))


def psk8_error_estimate(sinr):
    return math.erfc(math.sqrt(sinr) * math.sin(math.pi / 8.0))


def quantize(table):
    return tuple(tuple(int(v) for v in row) for row in np.floor(1024.0 * table + 0.5))


def main():
    failures = 0

    # Design the tables
    for taps in sorted(model.FARROW_TABLES):
        table = lagrange_cubic() if taps == 4 else windowed_sinc_fit(taps)
        designed = quantize(table)
        used = model.FARROW_TABLES[taps]
        for m in range(4):
            status = "ok" if designed[m] == tuple(used[m]) else "DIFFERS from model %s" % (used[m],)
            print("N=%d H_%d = %s  sum %d  %s" % (taps, m, ", ".join(str(v) for v in designed[m]),
                                                 sum(designed[m]), status))
            if designed[m] != tuple(used[m]):
                failures += 1

    # Design the start fill in eighths
    fitted = np.asarray(model.FARROW_TABLES[4]) / 1024.0
    fill = start_fill(fitted)
    designed_fill = tuple(int(v) for v in np.floor(8.0 * fill + 0.5))
    status = "ok" if designed_fill == model.START_FILL.get(4) else "DIFFERS from model %s" % (
        model.START_FILL.get(4),)
    print("N=4 start fill x[-1] = %.3f x[0] %+.3f x[1], in eighths %s  %s" % (
        fill[0], fill[1], designed_fill, status))
    if status != "ok":
        failures += 1

    # Report the accuracy behind the choice
    full = np.asarray(quantize(pulse_fit())) / 1024.0
    digits = np.asarray(quantize(signed_digit_fit())) / 1024.0
    for name, table in (("Lagrange", fitted), ("full fit", full), ("3 digits", digits)):
        print("N=4 %-9s interpolant to ISI at mu 0.25 %.1f dB, at mu 0.5 %.1f dB" % (
            name, interior_isi_db(table, 0.25), interior_isi_db(table, 0.5)))
        own_fill = np.floor(8.0 * start_fill(table) + 0.5)
        for label, taps_fill in (("zero", np.zeros(2)), ("fill %+d %+d" % tuple(own_fill), own_fill)):
            sinr = first_symbol_sinr(table, -0.5, taps_fill / 8.0)
            print("N=4 %-9s first symbol at timing -0.5, %-10s SINR %.1f dB at Es/N0 %.0f dB, "
                  "8PSK error estimate %.1e" % (name, label, 10.0 * math.log10(sinr),
                                                 DESIGN_ESN0_DB, psk8_error_estimate(sinr)))

    if failures:
        print("FAIL: %d rows differ from the model's tables" % failures)
        return 1
    print("PASS: the model's tables match the design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
