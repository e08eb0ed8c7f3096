#!/usr/bin/env python3
# Farrow coefficient design

import sys

import numpy as np

import bdm_model as model


def lagrange_cubic():
    """Cubic Lagrange interpolator on the nodes -1, 0, 1, 2."""
    nodes = (-1, 0, 1, 2)
    table = np.zeros((4, 4))
    for i, node in enumerate(nodes):
        basis = np.poly1d([1.0])
        for other in nodes:
            if other != node:
                basis = basis * np.poly1d([1.0, -other]) / (node - other)
        coefficients = basis.coefficients[::-1]
        table[:len(coefficients), i] = coefficients
    return table


def windowed_sinc_fit(taps):
    """Least-squares cubic in mu of each tap of a Hann-windowed sinc."""
    mu = (np.arange(256) + 0.5) / 256.0
    powers = np.vstack([mu ** m for m in range(4)]).T
    table = np.zeros((4, taps))
    for i in range(taps):
        t = mu - (i - (taps // 2 - 1))
        target = np.sinc(t) * 0.5 * (1.0 + np.cos(np.pi * t / (taps // 2)))
        table[:, i], *_ = np.linalg.lstsq(powers, target, rcond=None)
    return table


def quantize(table):
    return tuple(tuple(int(v) for v in row) for row in np.floor(1024.0 * table + 0.5))


def main():
    failures = 0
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
    if failures:
        print("FAIL: %d rows differ from the model's tables" % failures)
        return 1
    print("PASS: the model's tables match the design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
