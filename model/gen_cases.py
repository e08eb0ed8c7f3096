#!/usr/bin/env python3
# Test case generator

import argparse
import os
import sys

import numpy as np

import bdm_model as model
import burst_signal
from burst_signal import Offsets

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
QPSK = model.QPSK
PSK8 = model.PSK8
DEFAULT = model.DEFAULT_GAINS_REGISTER
DEFAULT_GAINS = model.DEFAULT_GAINS

# Non-default gain sets of the mixed case
PROVISIONAL_GAINS = 0x0006C682
WIDE_GAINS = model.gains_to_register(model.Gains(2, 8, 0, 4, 6))
NARROW_GAINS = model.gains_to_register(model.Gains(4, 10, 1, 6, 6))
SHIFT5_GAINS = model.gains_to_register(DEFAULT_GAINS._replace(llr_shift=5))
SHIFT7_GAINS = model.gains_to_register(DEFAULT_GAINS._replace(llr_shift=7))


class Burst:
    def __init__(self, modulation, length, esn0_db, offsets, gains=DEFAULT, amplitude=1.0):
        self.modulation = modulation
        self.length = length
        self.esn0_db = esn0_db
        self.offsets = offsets
        self.gains = gains
        self.amplitude = amplitude


def random_offsets(rng):
    return Offsets(round(rng.uniform(-0.002, 0.002), 5),
                   round(rng.uniform(0.0, 360.0), 1),
                   round(rng.uniform(-0.5, 0.5), 3),
                   round(rng.uniform(-50.0, 50.0), 1))


def workload_bursts():
    corners = [
        Offsets(0.002, 10.0, 0.5, 50.0),
        Offsets(-0.002, 100.0, -0.5, -50.0),
        Offsets(0.002, 190.0, -0.5, 50.0),
        Offsets(-0.002, 280.0, 0.5, -50.0),
        Offsets(0.0, 0.0, 0.0, 0.0),
        Offsets(0.001, 315.0, 0.25, 0.0),
    ]
    rng = np.random.default_rng(11)
    extra = [random_offsets(rng) for _ in range(6)]
    return [Burst(PSK8, 512, 20.0, offsets) for offsets in corners + extra]


def mixed_bursts():
    rng = np.random.default_rng(12)
    plan = [
        (QPSK, 64, 12.0, DEFAULT),
        (PSK8, 512, 25.0, DEFAULT),
        (QPSK, 66, 14.0, WIDE_GAINS),
        (PSK8, 130, 20.0, DEFAULT),
        (QPSK, 258, 12.0, SHIFT5_GAINS),
        (PSK8, 258, 22.0, PROVISIONAL_GAINS),
        (QPSK, 512, 13.0, DEFAULT),
        (PSK8, 66, 18.0, SHIFT7_GAINS),
        (PSK8, 384, 20.0, NARROW_GAINS),
        (QPSK, 130, 16.0, DEFAULT),
        (PSK8, 64, 25.0, DEFAULT),
        (QPSK, 510, 12.0, DEFAULT),
    ]
    return [Burst(mod, length, esn0, random_offsets(rng), gains)
            for mod, length, esn0, gains in plan]


def short_bursts():
    rng = np.random.default_rng(13)
    bursts = []
    for index in range(17):
        modulation = QPSK if index % 2 == 0 else PSK8
        esn0 = 14.0 if modulation == QPSK else 20.0
        bursts.append(Burst(modulation, 64, esn0, random_offsets(rng)))

    # The last burst reaches u_ch1 in the short run. Its timing offset is chosen
    # so that the low dividend bits of the tau0 division decide the last
    # quotient bit.
    bursts.append(Burst(PSK8, 64, 20.0, Offsets(0.00117, 58.1, -0.103, 16.6)))
    return bursts


def division_bursts():
    bursts = short_bursts()[:17]

    # The last burst's dividend 128 |num| lies 56 below a multiple of den, so
    # a dividend that gains its low bits wrongly passes the multiple and moves
    # tau0 by one.
    bursts.append(Burst(PSK8, 64, 20.0, Offsets(0.00131, 351.7, -0.195, -21.3)))
    return bursts


def single_bursts():
    return [
        Burst(QPSK, 512, 20.0, Offsets(0.0015, 45.0, 0.3, 20.0)),
        Burst(PSK8, 512, 20.0, Offsets(-0.001, 200.0, -0.4, -30.0)),
        Burst(QPSK, 64, 20.0, Offsets(0.002, 300.0, 0.1, 0.0)),
        Burst(PSK8, 200, 20.0, Offsets(-0.0005, 120.0, 0.45, 50.0)),
    ]


def stress_bursts():
    """Bursts that drive the saturations, clamps and wraps."""
    fastest = model.gains_to_register(model.Gains(0, 0, 0, 0, 0))
    slowest = model.gains_to_register(model.Gains(15, 15, 15, 15, 7))
    return [
        Burst(PSK8, 512, 20.0, Offsets(0.001, 30.0, 0.2, 10.0), amplitude=2.0),
        Burst(QPSK, 256, -6.0, Offsets(0.0, 0.0, 0.0, 0.0), amplitude=0.0),
        Burst(PSK8, 128, -6.0, Offsets(0.0, 0.0, 0.0, 0.0), amplitude=0.0),
        Burst(QPSK, 64, None, Offsets(0.0, 0.0, 0.0, 0.0), amplitude=0.0),
        Burst(PSK8, 512, 20.0, Offsets(0.0005, 200.0, 0.95, 50.0)),
        Burst(QPSK, 512, 20.0, Offsets(-0.0005, 20.0, -0.95, -50.0)),
        Burst(PSK8, 258, 20.0, Offsets(0.002, 90.0, 0.3, 0.0), fastest),
        Burst(PSK8, 512, 25.0, Offsets(-0.002, 270.0, -0.3, 0.0), slowest),
    ]


# Name, seed, bursts and folder. The division case runs as the short test
# from a folder of its own.
CASES = (
    ("single", 1, single_bursts, ""),
    ("short", 2, short_bursts, ""),
    ("mixed", 3, mixed_bursts, ""),
    ("workload", 4, workload_bursts, ""),
    ("stress", 5, stress_bursts, ""),
    ("short", 6, division_bursts, "division"),
)


def describe(index, burst, result, errors):
    gains = burst.gains
    offsets = burst.offsets
    esn0 = "none" if burst.esn0_db is None else "%.1f" % burst.esn0_db
    return ("burst %d mod %s length %d esn0_db %s amplitude %.2f freq_cps %+.5f "
            "phase_deg %.1f timing_samples %+.3f clock_ppm %+.1f gains 0x%08X taps %d "
            "tau0 %d f0 %d f1 %d t1 %d pass1_errors %d pass2_errors %d\n" % (
                index, model.MODULATION_NAMES[burst.modulation], burst.length,
                esn0, burst.amplitude, offsets.frequency, offsets.phase, offsets.timing,
                offsets.clock_ppm, gains, result.taps, result.estimate.tau0,
                result.estimate.f0, result.f1, result.t1, errors[0], errors[1]))


def write_case(name, seed, bursts, out_dir, taps, trace_dir):
    desc_lines = []
    gains_lines = []
    sample_lines = []
    llr_lines = []
    text_lines = []
    trace = None
    if trace_dir is not None:
        os.makedirs(trace_dir, exist_ok=True)
        trace = open(os.path.join(trace_dir, name + ".trace"), "w")

    for index, burst in enumerate(bursts):
        rng = np.random.default_rng([seed, index])
        words, points = burst_signal.make_burst(rng, burst.modulation, burst.length,
                                                burst.esn0_db, burst.offsets,
                                                burst.amplitude)
        gains = model.gains_from_register(burst.gains)
        result = model.demodulate(words, burst.modulation, gains, taps,
                                  keep_trace=trace is not None)
        errors = model.symbol_errors(result, points)

        desc_lines.append("%08x\n" % (burst.length | burst.modulation << 16))
        gains_lines.append("%08x\n" % burst.gains)
        sample_lines.extend("%012x\n" % model.pack_word(word) for word in words)
        llr_lines.extend("%08x\n" % value for value in model.llr_transfers(result))
        text_lines.append(describe(index, burst, result, errors))
        if trace is not None:
            model.write_trace(trace, index, result)
        print("%s burst %2d %-4s L=%3d pass1 %d pass2 %d errors" % (
            name, index, model.MODULATION_NAMES[burst.modulation], burst.length,
            errors[0], errors[1]), flush=True)

    if trace is not None:
        trace.close()
    for suffix, lines in (("desc.hex", desc_lines), ("gains.hex", gains_lines),
                          ("smp.hex", sample_lines), ("llr.hex", llr_lines),
                          ("txt", text_lines)):
        with open(os.path.join(out_dir, "%s.%s" % (name, suffix)), "w") as stream:
            stream.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the bank.")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--taps", type=int, default=model.DEFAULT_TAPS,
                        choices=sorted(model.FARROW_TABLES))
    parser.add_argument("--trace", metavar="DIR",
                        help="write a per-symbol trace of the single case to DIR")
    parser.add_argument("--peaks", action="store_true",
                        help="print the largest magnitude of each intermediate")
    args = parser.parse_args()

    model.peaks.clear()
    for name, seed, make, folder in CASES:
        out_dir = os.path.join(args.out, folder)
        os.makedirs(out_dir, exist_ok=True)
        trace_dir = args.trace if name == "single" else None
        write_case(name, seed, make(), out_dir, args.taps, trace_dir)

    if args.peaks:
        for key in sorted(model.peaks.values):
            value = model.peaks.values[key]
            print("peak %-16s %8d  (%d bits signed)" % (key, value, value.bit_length() + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
