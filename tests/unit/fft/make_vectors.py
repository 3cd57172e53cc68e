#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fft  # noqa: E402

LIMIT = fft.INPUT_LIMIT
MASK12 = (1 << 12) - 1
MASK_OUT = (1 << fft.OUT_BITS) - 1


def random_frame(rng):
    return [rng.randint(-LIMIT, LIMIT) for _ in range(128)], [rng.randint(-LIMIT, LIMIT) for _ in range(128)]


def corner_frame(rng):
    return [rng.choice((-LIMIT, LIMIT)) for _ in range(128)], [rng.choice((-LIMIT, LIMIT)) for _ in range(128)]


def aligned_frame(k, angle):
    """Points of +/-768 whose rotations add up in bin k at the given angle, for the largest output there."""
    re, im = [], []
    for s in range(128):
        phase = cmath.exp(1j * (angle + 2 * math.pi * s * k / 128))
        re.append(LIMIT if phase.real >= 0 else -LIMIT)
        im.append(LIMIT if phase.imag >= 0 else -LIMIT)
    return re, im


def impulse_frame(index, re_value, im_value):
    re, im = [0] * 128, [0] * 128
    re[index], im[index] = re_value, im_value
    return re, im


def schedule(rng):
    """Frames as (re, im, flip, gap before the frame)."""
    frames = []

    # Lane pairs back to back, plain then flipped
    for _ in range(3):
        re, im = random_frame(rng)
        frames.append((re, im, False, 0))
        frames.append((re, im, True, 0))

    # Extremes on every point
    for k, angle in ((0, math.pi / 4), (37, 0.4), (64, -math.pi / 4), (101, 2.0)):
        re, im = aligned_frame(k, angle)
        frames.append((re, im, k % 2 == 1, 0))
    re, im = corner_frame(rng)
    frames.append((re, im, False, 0))
    frames.append((re, im, True, 0))
    frames.append(([LIMIT] * 128, [-LIMIT] * 128, False, 0))
    frames.append(([-LIMIT] * 128, [-LIMIT] * 128, True, 0))

    # Impulses, the second after a gap shorter than the latency
    frames.append(impulse_frame(0, LIMIT, 0) + (False, 0))
    frames.append(impulse_frame(77, -LIMIT, LIMIT) + (True, 37))
    frames.append(impulse_frame(64, 1, -1) + (False, 0))

    # Random frames after a gap longer than the pipeline
    re, im = random_frame(rng)
    frames.append((re, im, False, 300))
    frames.append((re, im, True, 0))
    return frames


def main():
    parser = argparse.ArgumentParser(description="Write the acq_fft unit test vectors from the model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "fft"))
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stimulus = []
    expected = []
    largest = 0
    for number, (re, im, flip, gap) in enumerate(schedule(rng)):
        tag = number % 64
        for _ in range(gap):
            stimulus.append((0, 0, rng.randint(0, 1), rng.randint(0, 63), rng.randint(-2048, 2047),
                             rng.randint(-2048, 2047)))
        for s in range(128):
            stimulus.append((1, int(s == 0), int(flip and s >= 64), tag, re[s], im[s]))
        for index, (k, out_re, out_im) in enumerate(fft.fft128(re, im, flip)):
            largest = max(largest, fft.magnitude(out_re, out_im))
            expected.append((tag, k, int(index == 0), int(index == 127), out_re, out_im))

    # Idle inputs while the last frame drains
    for _ in range(fft.LATENCY + 140):
        stimulus.append((0, 0, 0, 0, 0, 0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for valid, first, negate, tag, re, im in stimulus:
            word = (valid << 33) | (first << 32) | (negate << 31) | (tag << 24) | ((re & MASK12) << 12) | (im & MASK12)
            handle.write(f"{word:09x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for tag, k, first, last, re, im in expected:
            word = (tag << 47) | (k << 40) | (first << 39) | (last << 38) | ((re & MASK_OUT) << 19) | (im & MASK_OUT)
            handle.write(f"{word:014x}\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write(f"{len(stimulus):08x}\n{len(expected):08x}\n{fft.LATENCY:08x}\n")

    print(f"{len(stimulus)} input cycles, {len(expected)} outputs, largest M {largest}")


if __name__ == "__main__":
    main()
