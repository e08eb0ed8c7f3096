#!/usr/bin/env python3
# Demodulator performance check

import argparse
import math
import os
import sys

import numpy as np

import bdm_model as model
import burst_signal
from burst_signal import Offsets

LENGTH = 512
BURSTS_PER_POINT = 8

OFFSET_SETS = (
    ("none", Offsets(0.0, 0.0, 0.0, 0.0)),
    ("f+t+", Offsets(0.002, 60.0, 0.5, 50.0)),
    ("f-t-", Offsets(-0.002, 170.0, -0.5, -50.0)),
    ("f+t-", Offsets(0.002, 280.0, -0.5, 50.0)),
    ("f-t+", Offsets(-0.002, 330.0, 0.5, -50.0)),
    ("mid", Offsets(0.001, 100.0, 0.25, 25.0)),
)

# Operating points, each with the largest pass-2 symbol error rate allowed
POINTS = (
    (model.QPSK, 10.0, None),
    (model.QPSK, 12.0, None),
    (model.QPSK, 15.0, 0.0),
    (model.PSK8, 16.0, None),
    (model.PSK8, 18.0, None),
    (model.PSK8, 20.0, 0.0),
    (model.PSK8, 25.0, 0.0),
)


def ideal_error_rate(modulation, esn0_db):
    """Symbol error rate of coherent detection on AWGN, for comparison."""
    ratio = 10.0 ** (esn0_db / 10.0)
    if modulation == model.QPSK:
        tail = 0.5 * math.erfc(math.sqrt(ratio / 2.0))
        return 2.0 * tail - tail * tail
    return math.erfc(math.sqrt(ratio) * math.sin(math.pi / 8.0))


def run_point(modulation, esn0_db, offsets, gains, taps, seed, trace_name=None,
              bursts=BURSTS_PER_POINT):
    errors_first = errors_second = 0
    for index in range(bursts):
        rng = np.random.default_rng([seed, index])
        words, points = burst_signal.make_burst(rng, modulation, LENGTH, esn0_db, offsets)
        result = model.demodulate(words, modulation, gains, taps, keep_trace=trace_name is not None)
        first, second = model.symbol_errors(result, points)
        errors_first += first
        errors_second += second

        # Keep the trace of a burst with pass-2 errors
        if trace_name is not None and second:
            path = "%s_%d.trace" % (trace_name, index)
            with open(path, "w") as stream:
                model.write_trace(stream, index, result)
            wrong = [n - LENGTH // 2 for n, (a, b) in enumerate(
                zip(model.hard_decisions(result, result.z_pass2), points)) if a != b]
            print("  %s: pass-2 errors at c = %s" % (path, ", ".join(str(c) for c in wrong)))
    return errors_first, errors_second


def main():
    parser = argparse.ArgumentParser(description="Symbol error rates of the channel model.")
    parser.add_argument("--gains", type=lambda text: int(text, 0),
                        default=model.DEFAULT_GAINS_REGISTER)
    parser.add_argument("--taps", type=int, default=model.DEFAULT_TAPS,
                        choices=sorted(model.FARROW_TABLES))
    parser.add_argument("--trace", metavar="DIR",
                        help="write the trace of every burst with pass-2 errors to DIR")
    parser.add_argument("--bursts", type=int, default=BURSTS_PER_POINT,
                        help="bursts at each point and offset set")
    parser.add_argument("--point", metavar="MOD:DB",
                        help="run one operating point alone, such as 8PSK:20")
    args = parser.parse_args()
    points = POINTS
    if args.point is not None:
        points = [point for point in POINTS
                  if "%s:%.0f" % (model.MODULATION_NAMES[point[0]], point[1]) == args.point]
        if not points:
            parser.error("no operating point %s" % args.point)
    if args.trace is not None:
        os.makedirs(args.trace, exist_ok=True)
    gains = model.gains_from_register(args.gains)

    symbols = args.bursts * LENGTH
    print("gains 0x%08X (%s), %d taps, %d bursts of %d symbols a point" % (
        args.gains, ", ".join("%s %d" % item for item in gains._asdict().items()),
        args.taps, args.bursts, LENGTH))
    print("%-5s %6s %-5s %8s %8s %10s %10s %10s" % ("mod", "Es/N0", "offs", "errors1",
                                                    "errors2", "SER1", "SER2", "ideal"))
    failures = []
    for modulation, esn0_db, bound in points:
        point_index = POINTS.index((modulation, esn0_db, bound))
        for offset_index, (label, offsets) in enumerate(OFFSET_SETS):
            seed = 1000 * point_index + offset_index
            name = model.MODULATION_NAMES[modulation]
            trace_name = None
            if args.trace is not None:
                trace_name = os.path.join(args.trace, "%s_%.0f_%s" % (name, esn0_db, label))
            first, second = run_point(modulation, esn0_db, offsets, gains, args.taps, seed,
                                      trace_name, args.bursts)
            print("%-5s %6.1f %-5s %8d %8d %10.2e %10.2e %10.2e" % (
                name, esn0_db, label, first, second, first / symbols, second / symbols,
                ideal_error_rate(modulation, esn0_db)), flush=True)
            if bound is not None and second / symbols > bound:
                failures.append("%s %.1f dB %s: pass-2 SER %.2e above %.2e" % (
                    name, esn0_db, label, second / symbols, bound))

    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS: no pass-2 errors at QPSK 15 dB and 8PSK 20 and 25 dB")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
