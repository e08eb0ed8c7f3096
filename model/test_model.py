#!/usr/bin/env python3
# Channel model self-checks

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdm_model as model
import burst_signal
from burst_signal import Offsets

TURN = 1 << 20

# Bit labels
PSK8_GRAY = {(256, 0): 0b000, (181, 181): 0b001, (0, 256): 0b011, (-181, 181): 0b010,
             (-256, 0): 0b110, (-181, -181): 0b111, (0, -256): 0b101, (181, -181): 0b100}


def expected_label(modulation, point):
    if modulation == model.PSK8:
        return PSK8_GRAY[point]
    return (1 if point[0] < 0 else 0) | (2 if point[1] < 0 else 0)


def angle_difference(a, b):
    return (a - b + TURN // 2) % TURN - TURN // 2


def test_cordic_against_atan2():
    # The CORDIC has no guard bits, so its error grows below 2^14.
    rng = np.random.default_rng(1)
    worst = 0.0
    for _ in range(4000):
        magnitude = rng.uniform(2 ** 14, 2 ** 17)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        x = int(round(magnitude * math.cos(angle)))
        y = int(round(magnitude * math.sin(angle)))
        reference = (math.atan2(y, x) / (2.0 * math.pi)) % 1.0 * TURN
        worst = max(worst, abs(angle_difference(model.cordic_angle(x, y), reference)))
    assert worst <= TURN / 2 ** 14, "CORDIC error %.1f units" % worst


def nearest_point(modulation, value):
    # Compare by angle, because the diagonal points sit slightly inside radius 256.
    points, _ = model.constellation(modulation)
    scores = [(value[0] * p[0] + value[1] * p[1]) / math.hypot(*p) for p in points]
    return points[int(np.argmax(scores))]


def near_boundary(modulation, value, margin_degrees):
    angle = math.degrees(math.atan2(value[1], value[0])) % 360.0
    step = 90.0 if modulation == model.QPSK else 45.0
    start = 0.0 if modulation == model.QPSK else 22.5
    offset = (angle - start) % step
    return min(offset, step - offset) < margin_degrees


def test_slicer_against_nearest_point():
    for modulation in (model.QPSK, model.PSK8):
        checked = 0
        for i in range(-1500, 1501, 23):
            for q in range(-1500, 1501, 29):
                if near_boundary(modulation, (i, q), 0.05):
                    continue
                decision = model.slice_symbol(modulation, (i, q))
                assert decision == nearest_point(modulation, (i, q)), (modulation, i, q)
                checked += 1
        assert checked > 10000


def test_llr_signs_follow_labels():
    for modulation in (model.QPSK, model.PSK8):
        points, _ = model.constellation(modulation)
        bits = 2 if modulation == model.QPSK else 3
        for point in points:
            label = expected_label(modulation, point)
            z = (4 * point[0], 4 * point[1])
            values = model.llr_values(modulation, z, 6)
            word = model.llr_word(values)
            assert model.llr_from_word(word) == values
            for bit in range(bits):
                expected = -1 if (label >> bit) & 1 else 1
                assert values[bit] * expected > 0, (modulation, point, bit, values)
            if modulation == model.QPSK:
                assert values[2] == 0


def test_llr_hard_decision_matches_slicer():
    rng = np.random.default_rng(2)
    for modulation in (model.QPSK, model.PSK8):
        for _ in range(3000):
            z = (int(rng.integers(-1400, 1401)), int(rng.integers(-1400, 1401)))
            if near_boundary(modulation, z, 1.0) or abs(z[0]) + abs(z[1]) < 200:
                continue
            label = expected_label(modulation, model.slice_symbol(modulation, z))
            values = model.llr_values(modulation, z, 0)
            for bit in range(2 if modulation == model.QPSK else 3):
                assert (values[bit] < 0) == bool((label >> bit) & 1), (modulation, z, bit)


def test_transfer_packing():
    words = [(0, 0, 0, 0)] * 64
    result = model.demodulate(words, model.QPSK, model.DEFAULT_GAINS)
    forged = result._replace(llr={c: (c + 32) & 0x7FFF for c in range(-32, 32)})
    transfers = model.llr_transfers(forged)
    assert len(transfers) == 32
    assert transfers[0] == 0x00010000
    assert transfers[5] == (11 << 16) | 10


def test_estimator_offsets():
    rng = np.random.default_rng(3)
    words, _ = burst_signal.make_burst(rng, model.PSK8, 256, None,
                                       Offsets(0.0, 60.0, 0.25, 0.0))
    estimate = model.estimate(words)
    assert 32 <= estimate.tau0 <= 96, estimate.tau0
    assert abs(angle_difference(estimate.theta0, TURN * 60 // 360)) < TURN // 180, estimate.theta0

    # Check the frequency on time, since off-time samples bias f0 through the preamble's own ISI.
    words, _ = burst_signal.make_burst(rng, model.QPSK, 256, None,
                                       Offsets(0.0015, 300.0, 0.0, 0.0))
    estimate = model.estimate(words)
    assert abs(estimate.f0 - int(0.0015 * TURN)) < 64, estimate.f0


def test_timing_loop_pulls_in_both_directions():
    rng = np.random.default_rng(4)
    words, _ = burst_signal.make_burst(rng, model.PSK8, 512, 30.0,
                                       Offsets(0.0, 20.0, 0.4, 0.0))
    estimate = model.estimate(words)
    target = int(0.4 * 65536)
    for direction in (0, 1):
        start = model.start_state(estimate, direction, estimate.f0, 0)._replace(tacc=0)
        _, _, final = model.run_direction(words, model.PSK8, model.DEFAULT_GAINS,
                                          model.DEFAULT_TAPS, direction, start)
        assert abs(final.tacc - target) < target // 4, (direction, final.tacc)


def test_noiseless_bursts_decode():
    rng = np.random.default_rng(5)
    cases = [
        (model.QPSK, 512, Offsets(0.002, 135.0, 0.5, 50.0)),
        (model.PSK8, 512, Offsets(-0.002, 250.0, -0.5, -50.0)),
        (model.PSK8, 64, Offsets(0.001, 10.0, 0.2, 0.0)),
    ]
    for modulation, length, offsets in cases:
        words, points = burst_signal.make_burst(rng, modulation, length, None, offsets)
        for taps in sorted(model.FARROW_TABLES):
            result = model.demodulate(words, modulation, model.DEFAULT_GAINS, taps)
            assert model.symbol_errors(result, points) == (0, 0), (modulation, length, taps)


def test_start_fill():
    words = [(1000, -2000, 600, 1500)] + [(0, 0, 0, 0)] * 63
    assert model.window_sample(words, -65, 4) == (825, -2048)
    assert model.window_sample(words, -66, 4) == (0, 0)
    assert model.window_sample(words, -64, 4) == (1000, -2000)
    assert model.window_sample(words, -65, 6) == (0, 0)


def test_first_symbol_keeps_its_amplitude():
    # The first symbol lies half a sample ahead of x[0] at a timing of -0.5.
    rng = np.random.default_rng(6)
    words, _ = burst_signal.make_burst(rng, model.PSK8, 512, None,
                                       Offsets(0.0, 40.0, -0.5, 0.0))
    result = model.demodulate(words, model.PSK8, model.DEFAULT_GAINS, keep_trace=True)
    steps = result.traces[(2, 1)]
    assert steps[-1]["c"] == -256
    radius = [math.hypot(*step["y"]) for step in steps]
    ratio = radius[-1] / np.mean(radius[:-1])
    assert ratio > 0.85, "first symbol at %.2f of the mean radius" % ratio


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name, flush=True)
        except AssertionError as error:
            failures += 1
            print("FAIL %s: %s" % (name, error), flush=True)
    print("%d of %d checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
