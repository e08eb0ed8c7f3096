# Lautoka-BDM channel model

import math
from collections import namedtuple

QPSK = 0
PSK8 = 1
MODULATION_NAMES = {QPSK: "QPSK", PSK8: "8PSK"}

PHASE_MODULUS = 1 << 20
TACC_MIN = -65536
TACC_MAX = 65535

PREAMBLE_LENGTH = 32
PREAMBLE_BITS_I = 0xF70EBE1F
PREAMBLE_BITS_Q = 0xA12CD9CA

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)

# Farrow coefficients H[m][i], 10 fractional bits
FARROW_TABLES = {
    4: ((0, 1024, 0, 0),
        (-341, -512, 1024, -171),
        (512, -1024, 512, 0),
        (-171, 512, -512, 171)),
    6: ((1, 1, 1021, 3, -3, 2),
        (105, -802, 82, 688, -63, -44),
        (-253, 1531, -2532, 1762, -665, 191),
        (148, -732, 1431, -1431, 732, -148)),
    8: ((-1, -1, 4, 1020, 1, 0, 0, -1),
        (-42, 288, -961, 92, 835, -251, 37, 17),
        (101, -534, 1662, -2407, 1480, -450, 210, -76),
        (-59, 248, -704, 1296, -1296, 704, -248, 59)),
}
DEFAULT_TAPS = 4

# Start fill x[-1] = (a x[0] + b x[1]) >> 3, by taps
START_FILL = {4: (9, -4)}

# Rotator tables, indexed by phase >> 10
COS_TABLE = tuple(math.floor(2047 * math.cos(2 * math.pi * p / 1024) + 0.5)
                  for p in range(1024))
SIN_TABLE = tuple(math.floor(2047 * math.sin(2 * math.pi * p / 1024) + 0.5)
                  for p in range(1024))

# Constellations, point k and its label
QPSK_POINTS = ((181, 181), (-181, 181), (-181, -181), (181, -181))
PSK8_POINTS = ((256, 0), (181, 181), (0, 256), (-181, 181),
               (-256, 0), (-181, -181), (0, -256), (181, -181))
PSK8_LABELS = (0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100)


def qpsk_label(point):
    return (1 if point[0] < 0 else 0) | (2 if point[1] < 0 else 0)


def constellation(modulation):
    if modulation == QPSK:
        return QPSK_POINTS, tuple(qpsk_label(p) for p in QPSK_POINTS)
    return PSK8_POINTS, PSK8_LABELS


# Integer arithmetic
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def sym(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide_toward_zero(num, den):
    quotient = abs(num) // abs(den)
    return quotient if (num >= 0) == (den > 0) else -quotient


class Peaks:
    """Largest magnitude seen for each named intermediate."""

    def __init__(self):
        self.values = {}

    def see(self, name, *values):
        largest = max(abs(v) for v in values)
        if largest > self.values.get(name, -1):
            self.values[name] = largest

    def clear(self):
        self.values = {}


peaks = Peaks()


Gains = namedtuple("Gains", "ckp cki tkp tki llr_shift")


def gains_from_register(value):
    return Gains(value & 15, (value >> 4) & 15, (value >> 8) & 15,
                 (value >> 12) & 15, (value >> 16) & 7)


def gains_to_register(gains):
    return (gains.ckp | gains.cki << 4 | gains.tkp << 8 | gains.tki << 12
            | gains.llr_shift << 16)


# Defaults of the GAINS register: CKP 3, CKI 9, TKP 0, TKI 5, LLR_SHIFT 6
DEFAULT_GAINS_REGISTER = 0x00065093
DEFAULT_GAINS = gains_from_register(DEFAULT_GAINS_REGISTER)


def preamble_point(i):
    sign_i = -1 if (PREAMBLE_BITS_I >> i) & 1 else 1
    sign_q = -1 if (PREAMBLE_BITS_Q >> i) & 1 else 1
    return (181 * sign_i, 181 * sign_q)


def preamble_symbol(c):
    """Known point of symbol c, or None outside the preamble."""
    if -16 <= c <= 15:
        return preamble_point(c + 16)
    return None


# Sample words
def pack_word(word):
    value = 0
    for position, part in enumerate(word):
        value |= (part & 0xFFF) << (12 * position)
    return value


def sample_at(words, index):
    """x[index], with index = 2c + s; zero outside the burst."""
    length = len(words)
    word_index = (index >> 1) + length // 2
    if word_index < 0 or word_index >= length:
        return (0, 0)
    word = words[word_index]
    if index & 1:
        return (word[2], word[3])
    return (word[0], word[1])


# CORDIC angle
def cordic_angle(x, y):
    if x < 0:
        x, y = -x, -y
        angle = 1 << 19
    else:
        angle = 0
    peaks.see("cordic_x", x)
    peaks.see("cordic_y", y)
    for k, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> k), y - (x >> k), angle + step
        else:
            x, y, angle = x - (y >> k), y + (x >> k), angle - step
        peaks.see("cordic_x", x)
        peaks.see("cordic_y", y)
    peaks.see("cordic_angle", angle)
    return angle % PHASE_MODULUS


# Preamble estimator
Estimate = namedtuple(
    "Estimate",
    "corr_a corr_b corr magnitude num den tau0 theta0 angle_a angle_b f0")


def estimate(words):
    corr_a = {}
    corr_b = {}
    for offset in (-1, 0, 1):
        sums = [[0, 0], [0, 0]]
        for i in range(PREAMBLE_LENGTH):
            point_i, point_q = preamble_point(i)
            sign_i = 1 if point_i > 0 else -1
            sign_q = 1 if point_q > 0 else -1
            x_i, x_q = sample_at(words, 2 * (i - 16) + offset)
            half = sums[0] if i < 16 else sums[1]
            half[0] += sign_i * x_i + sign_q * x_q
            half[1] += sign_i * x_q - sign_q * x_i
        corr_a[offset] = tuple(sums[0])
        corr_b[offset] = tuple(sums[1])
        peaks.see("corr_half", *sums[0], *sums[1])
    corr = {o: (corr_a[o][0] + corr_b[o][0], corr_a[o][1] + corr_b[o][1])
            for o in (-1, 0, 1)}
    for o in (-1, 0, 1):
        peaks.see("corr", *corr[o])

    # Magnitudes and fractional timing
    magnitude = {}
    for o in (-1, 0, 1):
        re, im = abs(corr[o][0]), abs(corr[o][1])
        magnitude[o] = max(re, im) + (min(re, im) >> 1)
    peaks.see("magnitude", *magnitude.values())
    num = 128 * (magnitude[1] - magnitude[-1])
    den = 2 * magnitude[0] - magnitude[1] - magnitude[-1]
    peaks.see("tau_num", num)
    peaks.see("tau_den", den)
    if den <= 0:
        tau0 = 0
    else:
        tau0 = min(max(divide_toward_zero(num, den), -255), 255)

    # Phase and frequency
    theta0 = cordic_angle(*corr[0])
    angle_a = cordic_angle(*corr_a[0])
    angle_b = cordic_angle(*corr_b[0])
    f0 = to_signed(angle_b - angle_a, 20) >> 4
    return Estimate(corr_a, corr_b, corr, magnitude, num, den, tau0, theta0,
                    angle_a, angle_b, f0)


# Farrow interpolator
Interpolant = namedtuple("Interpolant", "base mu taps v y")


def window_sample(words, index, taps):
    """Tap x[index]; the sample just ahead of the burst is predicted."""
    # The first symbol can lie up to half a sample ahead of x[0], so a zero
    # there would take half of its interpolant away.
    fill = START_FILL.get(taps)
    if fill is None or index != -len(words) - 1:
        return sample_at(words, index)
    first = words[0]
    return tuple(sat((fill[0] * first[part] + fill[1] * first[part + 2]) >> 3, 12)
                 for part in (0, 1))


def interpolate(words, c, tau, taps):
    base = 2 * c + (tau >> 8)
    mu = tau & 255
    samples = [window_sample(words, base - taps // 2 + 1 + i, taps) for i in range(taps)]
    table = FARROW_TABLES[taps]
    v_parts = []
    y_parts = []
    for part in (0, 1):
        v = [sum(table[m][i] * samples[i][part] for i in range(taps)) >> 6
             for m in range(4)]
        t3 = v[3]
        t2 = v[2] + ((t3 * mu) >> 8)
        t1 = v[1] + ((t2 * mu) >> 8)
        t0 = v[0] + ((t1 * mu) >> 8)
        peaks.see("v", *v)
        peaks.see("t", t2, t1, t0)
        peaks.see("y_unsaturated", (t0 + 8) >> 4)
        v_parts.append(v)
        y_parts.append(sat((t0 + 8) >> 4, 13))
    return Interpolant(base, mu, samples, v_parts, tuple(y_parts))


def rotate(y, phase):
    p = phase >> 10
    cs = COS_TABLE[p]
    sn = SIN_TABLE[p]
    z_i = (y[0] * cs + y[1] * sn) >> 11
    z_q = (y[1] * cs - y[0] * sn) >> 11
    peaks.see("z", z_i, z_q)
    return (z_i, z_q), cs, sn


def slice_symbol(modulation, value):
    i, q = value
    sign_i = 1 if i >= 0 else -1
    sign_q = 1 if q >= 0 else -1
    if modulation == QPSK:
        return (181 * sign_i, 181 * sign_q)
    a = abs(i)
    b = abs(q)
    if 256 * b < 106 * a:
        return (256 * sign_i, 0)
    if 256 * a < 106 * b:
        return (0, 256 * sign_q)
    return (181 * sign_i, 181 * sign_q)


def phase_error(z, d):
    raw = (z[1] * d[0] - z[0] * d[1]) >> 8
    peaks.see("e_unsaturated", raw)
    return sat(raw, 12)


def timing_error(z, d, z_previous, d_previous, backward):
    """Mueller and Muller error of symbol j >= 1."""
    total = (d_previous[0] * z[0] + d_previous[1] * z[1]
             - d[0] * z_previous[0] - d[1] * z_previous[1])
    # Negate the sum ahead of the shift, because -sat_12() can reach +2048.
    if backward:
        total = -total
    peaks.see("et_sum", total)
    peaks.see("et_unsaturated", total >> 8)
    return sat(total >> 8, 12)


def soft_decision(z):
    return (sat(z[0] >> 4, 8), sat(z[1] >> 4, 8))


def soft_word(soft):
    return (soft[0] & 0xFF) | (soft[1] & 0xFF) << 8


def soft_from_word(word):
    return (to_signed(word, 8), to_signed(word >> 8, 8))


def llr_values(modulation, z, shift):
    z_i, z_q = z
    if modulation == QPSK:
        lam = [(362 * z_i) >> 8, (362 * z_q) >> 8, 0]
    else:
        r1 = (181 * (z_i + z_q)) >> 8
        r3 = (181 * (z_q - z_i)) >> 8
        r = (z_i, r1, z_q, r3, -z_i, -r1, -z_q, -r3)
        lam = []
        for bit in range(3):
            zero = max(r[k] for k in range(8) if not (PSK8_LABELS[k] >> bit) & 1)
            one = max(r[k] for k in range(8) if (PSK8_LABELS[k] >> bit) & 1)
            lam.append(zero - one)
    peaks.see("lam", *lam)
    return [sym(value >> shift, 5) for value in lam]


def llr_word(values):
    return (values[0] & 31) | (values[1] & 31) << 5 | (values[2] & 31) << 10


def llr_from_word(word):
    return [to_signed(word >> (5 * bit), 5) for bit in range(3)]


# Tracking loops
LoopState = namedtuple("LoopState", "phase integ tacc tint")


def symbol_centre(direction, j):
    return j if direction == 0 else -1 - j


def run_direction(words, modulation, gains, taps, direction, start, soft=None,
                  trace=None):
    """Run one direction of one pass; soft holds pass-1 decisions in pass 2."""
    half = len(words) // 2
    backward = direction == 1
    phase, integ, tacc, tint = start
    errors = []
    timing_errors = []
    z_previous = d_previous = None
    results = {}
    z_values = {}

    for j in range(half):
        c = symbol_centre(direction, j)

        # Update the loop filters
        if j >= 1:
            e_late = errors[j - 2] if j >= 2 else 0
            et_late = timing_errors[j - 6] if j >= 6 else 0
            phase = (phase + integ + ((e_late << 7) >> gains.ckp)) % PHASE_MODULUS
            integ_sum = integ + ((e_late << 7) >> gains.cki)
            peaks.see("integ_sum", integ_sum)
            integ = to_signed(integ_sum, 20)
            tacc_sum = tacc + tint + (et_late >> gains.tkp)
            peaks.see("tacc_sum", tacc_sum)
            tacc = min(max(tacc_sum, TACC_MIN), TACC_MAX)
            tint = tint + (et_late >> gains.tki)
            peaks.see("integ", integ)
            peaks.see("tint", tint)

        # Interpolate and rotate
        tau = tacc >> 8
        point = interpolate(words, c, tau, taps)
        z, cs, sn = rotate(point.y, phase)

        # Decide and measure errors
        known = preamble_symbol(c)
        if known is not None:
            d = known
        elif soft is None:
            d = slice_symbol(modulation, z)
        else:
            d = slice_symbol(modulation, soft[c])
        e = phase_error(z, d)
        if j == 0:
            et = 0
        else:
            et = timing_error(z, d, z_previous, d_previous, backward)
        errors.append(e)
        timing_errors.append(et)

        # Write the result
        if soft is None:
            result = soft_word(soft_decision(z))
        else:
            result = llr_word(llr_values(modulation, z, gains.llr_shift))
        results[c] = result
        z_values[c] = z

        if trace is not None:
            trace.append(dict(dir=direction, j=j, c=c, tau=tau, base=point.base,
                              mu=point.mu, x=point.taps, v=point.v, y=point.y,
                              phase=phase, cs=cs, sn=sn, z=z, d=d, e=e, et=et,
                              integ=integ, tint=tint, tacc=tacc, result=result))
        z_previous, d_previous = z, d

    return results, z_values, LoopState(phase, integ, tacc, tint)


def start_state(estimate_value, direction, integ, tint):
    half_step = estimate_value.f0 >> 1
    if direction == 0:
        phase = (estimate_value.theta0 + half_step) % PHASE_MODULUS
        return LoopState(phase, integ, estimate_value.tau0 << 8, tint)
    phase = (estimate_value.theta0 - half_step) % PHASE_MODULUS
    return LoopState(phase, to_signed(-integ, 20), estimate_value.tau0 << 8, -tint)


BurstResult = namedtuple(
    "BurstResult",
    "modulation gains taps estimate f1 t1 soft llr z_pass1 z_pass2 starts traces")


def demodulate(words, modulation, gains, taps=DEFAULT_TAPS, keep_trace=False):
    """Both passes of one burst; soft and llr are keyed by symbol c."""
    length = len(words)
    if length % 2 or not 64 <= length <= 512:
        raise ValueError("burst length %d is not even in 64..512" % length)
    estimate_value = estimate(words)
    traces = {}
    starts = {}

    # Pass 1
    soft_words = {}
    z_pass1 = {}
    final = {}
    for direction in (0, 1):
        start = start_state(estimate_value, direction, estimate_value.f0, 0)
        starts[(1, direction)] = start
        trace = [] if keep_trace else None
        results, z_values, final[direction] = run_direction(
            words, modulation, gains, taps, direction, start, trace=trace)
        soft_words.update(results)
        z_pass1.update(z_values)
        traces[(1, direction)] = trace

    # Pass 2 start from the pass-1 integrators
    f1 = (final[0].integ - final[1].integ) >> 1
    t1 = (final[0].tint - final[1].tint) >> 1
    soft = {c: soft_from_word(word) for c, word in soft_words.items()}
    llr = {}
    z_pass2 = {}
    for direction in (0, 1):
        start = start_state(estimate_value, direction, f1, t1)
        starts[(2, direction)] = start
        trace = [] if keep_trace else None
        results, z_values, _ = run_direction(
            words, modulation, gains, taps, direction, start, soft=soft,
            trace=trace)
        llr.update(results)
        z_pass2.update(z_values)
        traces[(2, direction)] = trace

    return BurstResult(modulation, gains, taps, estimate_value, f1, t1,
                       soft_words, llr, z_pass1, z_pass2, starts, traces)


# Bank output
def llr_transfers(result):
    """LLR transfers of a burst: symbol 2k in bits 15:0, 2k+1 in bits 31:16."""
    half = len(result.llr) // 2
    words = [result.llr[n - half] for n in range(2 * half)]
    return [words[2 * k] | words[2 * k + 1] << 16 for k in range(half)]


def hard_decisions(result, z_values):
    half = len(z_values) // 2
    return [slice_symbol(result.modulation, z_values[n - half]) for n in range(2 * half)]


def symbol_errors(result, transmitted):
    """Pass-1 and pass-2 symbol errors against the transmitted points."""
    first = hard_decisions(result, result.z_pass1)
    second = hard_decisions(result, result.z_pass2)
    errors_first = sum(1 for a, b in zip(first, transmitted) if a != b)
    errors_second = sum(1 for a, b in zip(second, transmitted) if a != b)
    return errors_first, errors_second


# Debug trace
def _join(values):
    return ":".join(str(v) for v in values)


def write_trace(stream, index, result):
    est = result.estimate
    stream.write("burst %d mod %s length %d taps %d gains 0x%08X\n" % (
        index, MODULATION_NAMES[result.modulation], len(result.llr), result.taps,
        gains_to_register(result.gains)))
    for o in (-1, 0, 1):
        stream.write("estimator o %+d CA %s CB %s C %s m %d\n" % (
            o, _join(est.corr_a[o]), _join(est.corr_b[o]), _join(est.corr[o]),
            est.magnitude[o]))
    stream.write("estimator num %d den %d tau0 %d theta0 %d angleA %d angleB %d "
                 "f0 %d f1 %d t1 %d\n" % (est.num, est.den, est.tau0, est.theta0,
                                          est.angle_a, est.angle_b, est.f0,
                                          result.f1, result.t1))
    columns = ("pass dir j c tau base mu xI xQ vI vQ yI yQ phase cs sn zI zQ "
               "dI dQ e et integ tint tacc result")
    for key in sorted(result.traces):
        start = result.starts[key]
        stream.write("start pass %d dir %d phase %d integ %d tacc %d tint %d\n" % (
            key[0], key[1], start.phase, start.integ, start.tacc, start.tint))
        stream.write("# " + columns + "\n")
        for step in result.traces[key]:
            fields = [key[0], step["dir"], step["j"], step["c"], step["tau"],
                      step["base"], step["mu"],
                      _join(s[0] for s in step["x"]), _join(s[1] for s in step["x"]),
                      _join(step["v"][0]), _join(step["v"][1]),
                      step["y"][0], step["y"][1], step["phase"], step["cs"],
                      step["sn"], step["z"][0], step["z"][1], step["d"][0],
                      step["d"][1], step["e"], step["et"], step["integ"],
                      step["tint"], step["tacc"], "%04x" % step["result"]]
            stream.write(" ".join(str(f) for f in fields) + "\n")
