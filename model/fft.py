import math

POINTS = 128
INPUT_LIMIT = 768
TWIDDLE_FRACTION = 10
OUT_BITS = 19
MAGNITUDE_BITS = 18

# Cycles from in_first to out_first.
LATENCY = 143

# Signed width of every stage output in bits.
STAGE_BITS = {
    "bf1": 12,
    "bf2": 13,
    "rot128": 14,
    "bf3": 15,
    "bf4": 16,
    "rot32": 16,
    "bf5": 17,
    "bf6": 18,
    "rot8": 18,
    "bf7": OUT_BITS,
}


def round_nearest(value):
    """Nearest integer, ties away from zero."""
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def twiddle(exponent):
    """ROM entry (c, s) of W128^exponent = c + js, scaled by 2^TWIDDLE_FRACTION."""
    angle = 2.0 * math.pi * exponent / POINTS
    scale = 1 << TWIDDLE_FRACTION
    return round_nearest(scale * math.cos(angle)), round_nearest(-scale * math.sin(angle))


TWIDDLES = [twiddle(e) for e in range(POINTS)]


def shift_round(value, shift):
    """Add half an output LSB, then shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits=7):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def _check(name, values):
    limit = 1 << (STAGE_BITS[name] - 1)
    for re, im in values:
        if not (-limit <= re < limit and -limit <= im < limit):
            raise OverflowError(f"{name}: ({re}, {im}) exceeds {STAGE_BITS[name]} bits")


def _butterfly(values, delay, rotate):
    """One SDF butterfly over the stream. With rotate, the last quarter of each 4*delay block is times -j."""
    out = list(values)
    for p in range(POINTS):
        if rotate and (p // delay) % 4 == 3:
            re, im = out[p]
            out[p] = (im, -re)
    result = [None] * POINTS
    for base in range(0, POINTS, 2 * delay):
        for i in range(delay):
            a_re, a_im = out[base + i]
            b_re, b_im = out[base + i + delay]
            result[base + i] = (a_re + b_re, a_im + b_im)
            result[base + i + delay] = (a_re - b_re, a_im - b_im)
    return result


def _rotate(values, size_log2, shift):
    """Twiddle multiply after a radix-2^2 pair, for a sub-transform of 2^size_log2 points."""
    result = []
    for p, (re, im) in enumerate(values):
        k1 = (p >> (size_log2 - 1)) & 1
        k2 = (p >> (size_log2 - 2)) & 1
        n = p & ((1 << (size_log2 - 2)) - 1)
        exponent = (n * (k1 + 2 * k2)) << (7 - size_log2)
        c, s = TWIDDLES[exponent]
        result.append((shift_round(re * c - im * s, shift), shift_round(re * s + im * c, shift)))
    return result


def stages(re, im, negate_second_half):
    """Every stage output in stream order, as a dict of lists of (re, im)."""
    if len(re) != POINTS or len(im) != POINTS:
        raise ValueError("a frame has 128 points")
    points = []
    for s in range(POINTS):
        r, i = int(re[s]), int(im[s])
        if abs(r) > INPUT_LIMIT or abs(i) > INPUT_LIMIT:
            raise ValueError(f"point {s} ({r}, {i}) is outside +/-{INPUT_LIMIT}")
        if negate_second_half and s >= POINTS // 2:
            r, i = -r, -i
        points.append((r, i))

    trace = {}
    trace["bf1"] = _butterfly(points, 64, False)
    trace["bf2"] = _butterfly(trace["bf1"], 32, True)
    trace["rot128"] = _rotate(trace["bf2"], 7, TWIDDLE_FRACTION)
    trace["bf3"] = _butterfly(trace["rot128"], 16, False)
    trace["bf4"] = _butterfly(trace["bf3"], 8, True)
    trace["rot32"] = _rotate(trace["bf4"], 5, TWIDDLE_FRACTION)
    trace["bf5"] = _butterfly(trace["rot32"], 4, False)
    trace["bf6"] = _butterfly(trace["bf5"], 2, True)
    trace["rot8"] = _rotate(trace["bf6"], 3, TWIDDLE_FRACTION)
    trace["bf7"] = _butterfly(trace["rot8"], 1, False)
    for name, values in trace.items():
        _check(name, values)
    return trace


def fft128(re, im, negate_second_half=False):
    """Outputs in the order acq_fft emits them, as a list of (bin, re, im)."""
    out = stages(re, im, negate_second_half)["bf7"]
    return [(bit_reverse(t), r, i) for t, (r, i) in enumerate(out)]


def magnitude(re, im):
    """Magnitude estimate M = max + min / 2 of one output, as the peak detector forms it."""
    a, b = abs(int(re)), abs(int(im))
    return max(a, b) + (min(a, b) >> 1)
