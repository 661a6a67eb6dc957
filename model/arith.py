"""Integer arithmetic of Calpe-FDC, bit exact to the RTL."""

import math

import numpy as np

FRAME = 128
SOLVER_BINS = 16


# Basic operators

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return min(max(value, low), high)


def bitrev7(index):
    result = 0
    for bit in range(7):
        if index >> bit & 1:
            result |= 1 << (6 - bit)
    return result


BITREV = [bitrev7(j) for j in range(FRAME)]


def _round_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def twiddle(e, points):
    angle = 2 * math.pi * e / points
    return (_round_away(512 * math.cos(angle)), -_round_away(512 * math.sin(angle)))


SEED = [math.floor(2 ** 23 / (128 + i + 0.5) + 0.5) for i in range(128)]


# Transform steps
#
# Every step works on a pair of int64 arrays (real, imaginary) of 128
# entries and returns a new pair.

_INDEX = np.arange(FRAME)


def _butterfly(real, imag, stage):
    span = 64 >> (stage - 1)
    upper = (_INDEX & span) == 0
    lower = _INDEX[upper] + span
    top = _INDEX[upper]
    new_real = real.copy()
    new_imag = imag.copy()
    new_real[top] = (real[top] + real[lower] + 1) >> 1
    new_imag[top] = (imag[top] + imag[lower] + 1) >> 1
    new_real[lower] = (real[top] - real[lower] + 1) >> 1
    new_imag[lower] = (imag[top] - imag[lower] + 1) >> 1
    return new_real, new_imag


def _rotation_mask(stage):
    span = 64 >> (stage - 1)
    return ((_INDEX & span) != 0) & ((_INDEX & (span >> 1)) != 0)


def _rotate(real, imag, stage, inverse):
    mask = _rotation_mask(stage)
    new_real = real.copy()
    new_imag = imag.copy()
    if inverse:
        new_real[mask] = -imag[mask]
        new_imag[mask] = real[mask]
    else:
        new_real[mask] = imag[mask]
        new_imag[mask] = -real[mask]
    return new_real, new_imag


def _twiddle_table(points):
    quarter = points // 4
    half_bit = (_INDEX & (points // 2)) != 0
    quarter_bit = (_INDEX & quarter) != 0
    exponent = (_INDEX % quarter) * (half_bit.astype(np.int64) + 2 * quarter_bit.astype(np.int64))
    table = np.array([twiddle(int(e), points) for e in exponent], dtype=np.int64)
    return exponent, table[:, 0].copy(), table[:, 1].copy()


_TWIDDLES = {points: _twiddle_table(points) for points in (128, 32, 8)}


def twiddle_exponents(points):
    """Exponent e of every index p for the twiddle step of size points."""
    return [int(e) for e in _TWIDDLES[points][0]]


def _twiddle(real, imag, points, inverse):
    _, w_real, w_imag = _TWIDDLES[points]
    if inverse:
        w_imag = -w_imag
    new_real = (real * w_real - imag * w_imag + 256) >> 9
    new_imag = (real * w_imag + imag * w_real + 256) >> 9
    return new_real, new_imag


_FORWARD_ORDER = [
    ("stage 1", 1), ("T1", 1), ("stage 2", 2), ("T2", 128),
    ("stage 3", 3), ("T3", 3), ("stage 4", 4), ("T4", 32),
    ("stage 5", 5), ("T5", 5), ("stage 6", 6), ("T6", 8),
    ("stage 7", 7),
]

_INVERSE_ORDER = [
    ("stage 7", 7), ("T6*", 8), ("stage 6", 6), ("T5*", 5),
    ("stage 5", 5), ("T4*", 32), ("stage 4", 4), ("T3*", 3),
    ("stage 3", 3), ("T2*", 128), ("stage 2", 2), ("T1*", 1),
    ("stage 1", 1),
]


def _run_steps(real, imag, order, inverse):
    steps = [("input", real, imag)]
    for name, argument in order:
        if name.startswith("stage"):
            real, imag = _butterfly(real, imag, argument)
        elif argument in (1, 3, 5):
            real, imag = _rotate(real, imag, argument, inverse)
        else:
            real, imag = _twiddle(real, imag, argument, inverse)
        steps.append((name, real, imag))
    return steps


def _split(values):
    array = np.asarray(values, dtype=np.int64).reshape(FRAME, 2)
    return array[:, 0].copy(), array[:, 1].copy()


def _pairs(real, imag):
    return [(int(a), int(b)) for a, b in zip(real, imag)]


# Block transforms on numpy arrays, for the port model

def forward_arrays(real, imag):
    steps = _run_steps(real * 16, imag * 16, _FORWARD_ORDER, False)
    _, out_real, out_imag = steps[-1]
    return np.clip(out_real, -512, 511), np.clip(out_imag, -512, 511)


def error_arrays(real96, imag96):
    real = np.zeros(FRAME, dtype=np.int64)
    imag = np.zeros(FRAME, dtype=np.int64)
    real[32:] = real96
    imag[32:] = imag96
    steps = _run_steps(real * 4, imag * 4, _FORWARD_ORDER, False)
    return steps[-1][1], steps[-1][2]


def inverse_arrays(real, imag):
    steps = _run_steps(real * 32, imag * 32, _INVERSE_ORDER, True)
    return steps[-1][1], steps[-1][2]


# Block transforms on lists of (re, im) pairs

def fft_forward_stages(x):
    """Vectors after every step of the forward FFT, from x (128 samples)."""
    real, imag = _split(x)
    steps = _run_steps(real * 16, imag * 16, _FORWARD_ORDER, False)
    return [(name, _pairs(a, b)) for name, a, b in steps]


def fft_forward(x):
    """128 slot values X (10 + 10 bits) of the block x, slot j is bin bitrev7(j)."""
    real, imag = _split(x)
    return _pairs(*forward_arrays(real, imag))


def fft_error_stages(e96):
    """Vectors after every step of the error FFT, from the 96 errors of a block."""
    array = np.asarray(e96, dtype=np.int64).reshape(96, 2)
    real = np.zeros(FRAME, dtype=np.int64)
    imag = np.zeros(FRAME, dtype=np.int64)
    real[32:] = array[:, 0]
    imag[32:] = array[:, 1]
    steps = _run_steps(real * 4, imag * 4, _FORWARD_ORDER, False)
    return [(name, _pairs(a, b)) for name, a, b in steps]


def fft_error(e96):
    """128 slot values E (13 + 13 bits) of the 96 errors of a block."""
    return fft_error_stages(e96)[-1][1]


def fft_inverse_stages(y_slots):
    """Vectors after every step of the inverse FFT, from 128 slot values Y."""
    real, imag = _split(y_slots)
    steps = _run_steps(real * 32, imag * 32, _INVERSE_ORDER, True)
    return [(name, _pairs(a, b)) for name, a, b in steps]


def fft_inverse(y_slots):
    """128 time samples z (16 + 16 bits), sample n is entry n."""
    real, imag = _split(y_slots)
    return _pairs(*inverse_arrays(real, imag))


def output_sample(z):
    return (clamp(z[0], -2048, 2047), clamp(z[1], -2048, 2047))


# Combiner

def combiner(w1, w2, x1, x2):
    """Y = conj(w1) X1 + conj(w2) X2 for one slot, complex values as (re, im)."""
    sum_real = w1[0] * x1[0] + w1[1] * x1[1] + w2[0] * x2[0] + w2[1] * x2[1]
    sum_imag = w1[0] * x1[1] - w1[1] * x1[0] + w2[0] * x2[1] - w2[1] * x2[0]
    return (clamp((sum_real + 2048) >> 12, -512, 511), clamp((sum_imag + 2048) >> 12, -512, 511))


def combiner_arrays(w, x1_real, x1_imag, x2_real, x2_imag):
    """Block combiner; w is an int64 array (128, 4) of w1.re, w1.im, w2.re, w2.im."""
    sum_real = w[:, 0] * x1_real + w[:, 1] * x1_imag + w[:, 2] * x2_real + w[:, 3] * x2_imag
    sum_imag = w[:, 0] * x1_imag - w[:, 1] * x1_real + w[:, 2] * x2_imag - w[:, 3] * x2_real
    return np.clip((sum_real + 2048) >> 12, -512, 511), np.clip((sum_imag + 2048) >> 12, -512, 511)


# Bin statistics

def _times_conj(x, z):
    return (x[0] * z[0] + x[1] * z[1], x[1] * z[0] - x[0] * z[1])


def desired(y, e):
    """One part of D. E covers 96 of the 128 samples, so it is scaled by 1 + 85/256."""
    return clamp(y + e + rnd(85 * e, 8), -2048, 2047)


def stats_sample(x1, x2, y, e):
    """Instantaneous values of one slot: s11, s22, s12, sp1, sp2 and D."""
    d = (desired(y[0], e[0]), desired(y[1], e[1]))
    s11 = min((x1[0] * x1[0] + x1[1] * x1[1]) >> 2, 32767)
    s22 = min((x2[0] * x2[0] + x2[1] * x2[1]) >> 2, 32767)

    def part(x, z):
        product = _times_conj(x, z)
        return (clamp(product[0] >> 2, -32767, 32767), clamp(product[1] >> 2, -32767, 32767))

    return {"d": d, "s11": s11, "s22": s22, "s12": part(x1, x2), "sp1": part(x1, d), "sp2": part(x2, d)}


def average(old, sample, k):
    return old + rnd(sample - old, k)


def stats_update(r, p, x1, x2, y, e, k_r, k_p):
    """New averages of one slot.

    r = (R11, R22, R12.re, R12.im), p = (p1.re, p1.im, p2.re, p2.im),
    k_r and k_p are the effective weights. Returns (r, p).
    """
    sample = stats_sample(x1, x2, y, e)
    r_sample = (sample["s11"], sample["s22"], sample["s12"][0], sample["s12"][1])
    p_sample = (sample["sp1"][0], sample["sp1"][1], sample["sp2"][0], sample["sp2"][1])
    new_r = tuple(average(a, s, k_r) for a, s in zip(r, r_sample))
    new_p = tuple(average(a, s, k_p) for a, s in zip(p, p_sample))
    return new_r, new_p


def stats_update_arrays(r, p, x1, x2, y, e, k_r, k_p):
    """Block form of stats_update; r, p are (128, 4) int64 arrays, x1, x2, y, e pairs of arrays."""
    d_real = np.clip(y[0] + e[0] + ((85 * e[0] + 128) >> 8), -2048, 2047)
    d_imag = np.clip(y[1] + e[1] + ((85 * e[1] + 128) >> 8), -2048, 2047)
    s11 = np.minimum((x1[0] * x1[0] + x1[1] * x1[1]) >> 2, 32767)
    s22 = np.minimum((x2[0] * x2[0] + x2[1] * x2[1]) >> 2, 32767)

    def part(a_real, a_imag, b_real, b_imag):
        product_real = (a_real * b_real + a_imag * b_imag) >> 2
        product_imag = (a_imag * b_real - a_real * b_imag) >> 2
        return np.clip(product_real, -32767, 32767), np.clip(product_imag, -32767, 32767)

    s12 = part(x1[0], x1[1], x2[0], x2[1])
    sp1 = part(x1[0], x1[1], d_real, d_imag)
    sp2 = part(x2[0], x2[1], d_real, d_imag)
    r_sample = np.stack([s11, s22, s12[0], s12[1]], axis=1)
    p_sample = np.stack([sp1[0], sp1[1], sp2[0], sp2[1]], axis=1)

    def blend(old, new, k):
        if k == 0:
            return new.copy()
        return old + ((new - old + (1 << (k - 1))) >> k)

    return blend(r, r_sample, k_r), blend(p, p_sample, k_p)


def k_eff(k_cfg, count):
    """Effective weight for the update count n' (1 .. 1024) including this frame."""
    return min(k_cfg, count.bit_length() - 1)


# Solver

def solve_detail(r11, r22, r12, p1, p2, delta):
    """All intermediate values of the 2x2 solution; w1, w2 are None when det < bound."""
    a = r11 + delta
    d = r22 + delta
    det = a * d - (r12[0] * r12[0] + r12[1] * r12[1])
    bound = delta * (r11 + r22 + delta)

    # num1 = d p1 - R12 p2, num2 = a p2 - conj(R12) p1
    num1 = (d * p1[0] - (r12[0] * p2[0] - r12[1] * p2[1]),
            d * p1[1] - (r12[0] * p2[1] + r12[1] * p2[0]))
    num2 = (a * p2[0] - (r12[0] * p1[0] + r12[1] * p1[1]),
            a * p2[1] - (r12[0] * p1[1] - r12[1] * p1[0]))
    detail = {"a": a, "d": d, "det": det, "bound": bound, "num1": num1, "num2": num2,
              "s": None, "m": None, "y0": None, "e": None, "y": None, "w1": None, "w2": None}
    if det < bound:
        return detail

    s = det.bit_length() - 1
    if s <= 15:
        m = (det << 15) >> s
    else:
        m = det >> (s - 15)
    y0 = SEED[(m >> 8) & 127]
    e = (1 << 31) - m * y0
    y = y0 + ((y0 * e + (1 << 30)) >> 31)

    def weight(value):
        return clamp((value * y + (1 << (s + 3))) >> (s + 4), -32767, 32767)

    detail.update(s=s, m=m, y0=y0, e=e, y=y,
                  w1=(weight(num1[0]), weight(num1[1])),
                  w2=(weight(num2[0]), weight(num2[1])))
    return detail


def solve(r11, r22, r12, p1, p2, delta):
    """(w1, w2) in Q3.12, or None when det < bound (weights kept)."""
    detail = solve_detail(r11, r22, r12, p1, p2, delta)
    if detail["w1"] is None:
        return None
    return detail["w1"], detail["w2"]
