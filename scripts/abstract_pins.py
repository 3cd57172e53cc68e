#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")


def fail_to_run(message):
    print(f"ABSTRACT ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def subtract(region, holes):
    """Cut the holes out of the region, as rectangles in horizontal bands."""
    x0, y0, x1, y1 = region
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({y0, y1} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    bands = []
    for low, high in zip(edges, edges[1:]):
        blocked = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        spans = []
        left = x0
        for start, end in blocked:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(start, low, end, high) for low, high, spans in bands for start, end in spans]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        lines = open(args.lef).read().splitlines()
    except OSError as error:
        fail_to_run(str(error))

    # PINS AND OUTLINE
    size = None
    pins = {}
    pin = None
    layer = None
    obs_start = obs_end = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif words[:1] == ["LAYER"] and len(words) >= 2:
            layer = words[1]
        elif pin and RECT.match(line):
            pins.setdefault(layer, []).append(tuple(float(value) for value in RECT.match(line).groups()))
        elif words == ["OBS"]:
            obs_start = index
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = index
    if size is None or not pins:
        fail_to_run(f"{args.lef} has no SIZE or no pin shapes")
    if obs_start is None or obs_end is None:
        fail_to_run(f"{args.lef} has no OBS section")

    # OBSTRUCTIONS
    # The seal ring and the fill reach every metal up to the die's edge, so each blocked layer
    # is blocked over the whole outline, less the pins on that layer.
    layers = [line.split()[1] for line in lines[obs_start + 1:obs_end] if line.split()[:1] == ["LAYER"]]
    if not layers:
        fail_to_run(f"{args.lef} blocks no layer")
    for pin_layer in pins:
        if pin_layer not in layers:
            fail_to_run(f"{args.lef} has pins on {pin_layer} but blocks no such layer")
    die = (0.0, 0.0, size[0], size[1])
    obstructions = ["  OBS"]
    for name in layers:
        obstructions.append(f"    LAYER {name} ;")
        for rect in subtract(die, pins.get(name, [])):
            obstructions.append("     RECT  " + " ".join(number(value) for value in rect) + " ;")
    obstructions.append("  END")
    print("\n".join(lines[:obs_start] + obstructions + lines[obs_end + 1:]))


if __name__ == "__main__":
    main()
