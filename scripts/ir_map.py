#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import struct
import sys
import zlib

import numpy

MAP_COLOURS = 48
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
WHITE, BLACK, GREY, LIGHT = 0, 1, 2, 3
FIRST_MAP_COLOUR = 4
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def fail_to_run(message):
    print(f"IR-MAP ERROR: {message}")
    sys.exit(2)


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (110, 110, 110), (170, 170, 170)]
    for index in range(MAP_COLOURS):
        position = index / (MAP_COLOURS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        share = position - low
        colours.append(tuple(round(a + share * (b - a)) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    return colours


def write_png(path, pixels, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = pixels.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = pixels
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", bytes(value for colour in colours for value in colour)))
        stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size=2, colour=BLACK):
    for offset, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (offset * 6 + column) * size
                    y = top + row * size
                    pixels[y:y + size, x:x + size] = colour


def draw_box(pixels, x0, y0, x1, y1, colour, filled=False):
    if filled:
        pixels[y0:y1 + 1, x0:x1 + 1] = colour
    else:
        pixels[y0, x0:x1 + 1] = colour
        pixels[y1, x0:x1 + 1] = colour
        pixels[y0:y1 + 1, x0] = colour
        pixels[y0:y1 + 1, x1] = colour


def read_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(def_file, sizes):
    try:
        text = open(def_file).read()
    except OSError as error:
        fail_to_run(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail_to_run(f"{def_file} has no units or die area")
    dbu = float(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]
    cells = []
    placement = re.compile(r"^\s*- (\S+) (sg13g2_IOPad\w+|RM_IHPSG13\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in placement.findall(text):
        if master not in sizes:
            fail_to_run(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        cells.append((master, x0, y0, x0 + width, y0 + height))
    if not any(master.startswith("sg13g2_IOPad") for master, *box in cells):
        fail_to_run(f"{def_file} places no pad cell")
    return die_box, cells


def read_drops(voltage_file, reference):
    xs, ys, drops = [], [], []
    try:
        with open(voltage_file) as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or header[-1].strip() != "Voltage":
                fail_to_run(f"{voltage_file} has no voltage header")
            for row in rows:
                try:
                    xs.append(float(row[3]))
                    ys.append(float(row[4]))
                    drops.append(abs(reference - float(row[5])))
                except (IndexError, ValueError):
                    fail_to_run(f"unparsed line in {voltage_file}: {','.join(row)}")
    except OSError as error:
        fail_to_run(str(error))
    if not drops:
        fail_to_run(f"no node in {voltage_file}")
    return numpy.array(xs), numpy.array(ys), 1e3 * numpy.array(drops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_file")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--reference", type=float, default=1.2)   # net voltage at the feed
    parser.add_argument("--feed-master", default="sg13g2_IOPadVdd")
    parser.add_argument("--size", type=int, default=520)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    die_box, cells = read_layout(args.def_file, sizes)
    xs, ys, drops = read_drops(args.voltage_file, args.reference)

    # SCALE
    worst = drops.max()
    step = 1.0 if worst <= 8 else 2.0 if worst <= 16 else 5.0
    top_mv = step * numpy.ceil(worst / step)

    # DROP MAP
    # Each tile of 3 by 3 pixels, wider than a cell row, shows the worst pin inside it. Tiles
    # without pins stay white.
    margin = 10
    tile = 3
    tiles = args.size // tile
    size = tiles * tile
    microns = max(die_box[2] - die_box[0], die_box[3] - die_box[1]) / size
    pixels = numpy.full((size + 2 * margin, size + 2 * margin + 110), WHITE, dtype=numpy.uint8)
    columns = numpy.clip(((xs - die_box[0]) / (tile * microns)).astype(int), 0, tiles - 1)
    rows = numpy.clip(((die_box[3] - ys) / (tile * microns)).astype(int), 0, tiles - 1)
    levels = numpy.clip((drops / top_mv * (MAP_COLOURS - 1)).round().astype(int), 0, MAP_COLOURS - 1)
    worst_level = numpy.full((tiles, tiles), -1, dtype=int)
    numpy.maximum.at(worst_level, (rows, columns), levels)
    worst_level = worst_level.repeat(tile, axis=0).repeat(tile, axis=1)
    area = pixels[margin:margin + size, margin:margin + size]
    area[worst_level >= 0] = FIRST_MAP_COLOUR + worst_level[worst_level >= 0]

    # PADS, MEMORIES AND DIE
    def to_pixel(x, y):
        return margin + int((x - die_box[0]) / microns), margin + int((die_box[3] - y) / microns)

    for master, x0, y0, x1, y1 in cells:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        if master == args.feed_master:
            draw_box(pixels, left, top, right, bottom, BLACK, filled=True)
        elif master.startswith("RM_"):
            draw_box(pixels, left, top, right, bottom, LIGHT)
        else:
            draw_box(pixels, left, top, right, bottom, GREY)
    left, bottom = to_pixel(die_box[0], die_box[1])
    right, top = to_pixel(die_box[2], die_box[3])
    draw_box(pixels, left, top, right, bottom, BLACK)

    # COLOUR SCALE
    bar_left = size + 2 * margin + 8
    bar_top, bar_bottom = margin + 30, margin + size - 10
    for y in range(bar_top, bar_bottom + 1):
        share = (bar_bottom - y) / (bar_bottom - bar_top)
        pixels[y, bar_left:bar_left + 18] = FIRST_MAP_COLOUR + round(share * (MAP_COLOURS - 1))
    draw_box(pixels, bar_left, bar_top, bar_left + 17, bar_bottom, BLACK)
    draw_text(pixels, "mV", bar_left, margin + 6)
    ticks = int(round(top_mv / step))
    for tick in range(ticks + 1):
        value = tick * step
        y = bar_bottom - round(tick / ticks * (bar_bottom - bar_top))
        pixels[y, bar_left + 18:bar_left + 24] = BLACK
        draw_text(pixels, f"{value:.0f}", bar_left + 28, y - 7)

    write_png(args.output, pixels, palette())
    place = int(numpy.argmax(drops))
    print(f"ir-map: {len(drops)} pins, worst {worst:.2f} mV at ({xs[place]:.1f}, {ys[place]:.1f}), "
          f"scale 0 to {top_mv:.0f} mV, in {args.output}")


if __name__ == "__main__":
    main()
