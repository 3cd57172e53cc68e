#!/usr/bin/env python3
import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

MAP_COLOURS = 48
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
WHITE, BLACK, GREY, LIGHT, OVER = 0, 1, 2, 3, 4
FIRST_MAP_COLOUR = 5
WINDOW = 4   # gcells on a side of the router's tightest area
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
}


def fail_to_run(message):
    print(f"CONGESTION-MAP ERROR: {message}")
    sys.exit(2)


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (110, 110, 110), (200, 200, 200), (230, 20, 20)]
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
        for row, bits in enumerate(GLYPHS[character]):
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


def read_gcells(path):
    grid = {}
    layers = []
    capacity = {}
    usage = {}
    try:
        stream = open(path)
    except OSError as error:
        fail_to_run(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] in ("units", "die", "grid_x", "grid_y"):
                    grid[words[0]] = [int(word) for word in words[1:]]
                elif words[0] == "layer":
                    layers.append((words[1], words[2]))
                elif words[0] in ("capacity", "usage"):
                    table = capacity if words[0] == "capacity" else usage
                    table.setdefault(words[1], {})[int(words[2])] = [float(word) for word in words[3:]]
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail_to_run(f"unparsed line {number} in {path}")
    if set(grid) != {"units", "die", "grid_x", "grid_y"} or not layers:
        fail_to_run(f"{path} lacks the grid or the layers")
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    maps = {}
    for name, direction in layers:
        try:
            tracks = numpy.array([capacity[name][row] for row in range(rows)])
            used = numpy.array([usage[name][row] for row in range(rows)])
        except (KeyError, ValueError):
            fail_to_run(f"{path} has not every row of {name}")
        if tracks.shape != (rows, columns) or used.shape != (rows, columns):
            fail_to_run(f"{path} has rows of the wrong length on {name}")
        maps[name] = (direction, tracks, used)
    return grid, maps


def read_demand(path, grid, maps):
    # Edges that one net's guides cross on each layer, counted once per net. A box that spans
    # gcells along its layer's direction is a wire over the edges between them, while a box of
    # one gcell is a via or pin access and takes no edge.
    step = grid["grid_x"][1] - grid["grid_x"][0]
    columns, rows = len(grid["grid_x"]), len(grid["grid_y"])
    edges = {name: [] for name in maps}
    net = -1
    try:
        stream = open(path)
    except OSError as error:
        fail_to_run(str(error))
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words in (["("], [")"]):
                continue
            if len(words) == 1:
                net += 1
                continue
            if len(words) != 5 or words[4] not in maps:
                fail_to_run(f"unparsed line {number} in {path}")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                fail_to_run(f"unparsed line {number} in {path}")
            first_column, last_column = x0 // step, (x1 - 1) // step
            first_row, last_row = y0 // step, (y1 - 1) // step
            if maps[words[4]][0] == "horizontal":
                for row in range(first_row, last_row + 1):
                    edges[words[4]].extend((net, row, column) for column in range(first_column, last_column))
            else:
                for column in range(first_column, last_column + 1):
                    edges[words[4]].extend((net, row, column) for row in range(first_row, last_row))
    if net < 0:
        fail_to_run(f"no net in {path}")
    demand = {}
    for name, crossed in edges.items():
        if not crossed:
            fail_to_run(f"{path} has no wire on {name}")
        crossed = numpy.unique(numpy.array(crossed, dtype=numpy.int64), axis=0)
        demand[name] = numpy.zeros((rows, columns))
        numpy.add.at(demand[name], (crossed[:, 1], crossed[:, 2]), 1)
    return net + 1, demand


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


def read_blocks(def_file, sizes, dbu):
    try:
        text = open(def_file).read()
    except OSError as error:
        fail_to_run(str(error))
    cells = []
    pattern = r"^\s*- (\S+) (sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+|RM_IHPSG13\w+) " \
        r".*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            fail_to_run(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        cells.append((master, x0, y0, x0 + width, y0 + height))
    if not any(master.startswith("sg13g2_IOPad") for master, *box in cells):
        fail_to_run(f"{def_file} places no pad cell")
    if not any(master.startswith("RM_") for master, *box in cells):
        fail_to_run(f"{def_file} places no memory")
    return cells


def window_sum(values):
    total = numpy.cumsum(numpy.cumsum(numpy.pad(values, ((1, 0), (1, 0))), 0), 1)
    return total[WINDOW:, WINDOW:] - total[:-WINDOW, WINDOW:] - total[WINDOW:, :-WINDOW] + total[:-WINDOW, :-WINDOW]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcell_file")
    parser.add_argument("guide_file")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--router-tightest", type=float, required=True)   # percent
    parser.add_argument("--router-area", required=True)                   # x0,y0,x1,y1 in um
    parser.add_argument("--tolerance", type=float, default=3.0)           # percentage points
    parser.add_argument("--router-capacity", required=True)               # Metal1=210575,...
    parser.add_argument("--capacity-tolerance", type=float, default=0.5)  # percent
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        router_area = [float(value) for value in args.router_area.split(",")]
    except ValueError:
        router_area = []
    if len(router_area) != 4:
        fail_to_run(f"--router-area {args.router_area} is not x0,y0,x1,y1")

    try:
        router_capacity = {name: float(value) for name, value in
                           (item.split("=") for item in args.router_capacity.split(","))}
    except ValueError:
        fail_to_run(f"--router-capacity {args.router_capacity} is not LAYER=TRACKS,...")

    grid, maps = read_gcells(args.gcell_file)
    if set(router_capacity) != set(maps):
        fail_to_run(f"--router-capacity names {sorted(router_capacity)}, the map {sorted(maps)}")
    nets, demand = read_demand(args.guide_file, grid, maps)
    dbu = grid["units"][0]
    step = (grid["grid_x"][1] - grid["grid_x"][0]) / dbu
    die_box = [value / dbu for value in grid["die"]]

    # DERATED CAPACITY
    # The database keeps each gcell's tracks and, as usage, the tracks lost to blockages and
    # adjustments plus those taken by wires. The free tracks plus the guides' wires give the
    # capacity that the router routed against. The last column of a horizontal layer and the last
    # row of a vertical one have no edge, so they hold no capacity.
    capacity = {}
    print(f"congestion-map: {nets} nets, {len(grid['grid_x'])} by {len(grid['grid_y'])} gcells of {step:g} um")
    print(f"{'layer':8} {'capacity':>10} {'router':>10} {'demand':>8} {'usage':>7}")
    capacity_faults = []
    for name, (direction, tracks, used) in maps.items():
        capacity[name] = tracks - used + demand[name]
        if direction == "horizontal":
            capacity[name][:, -1] = 0
        else:
            capacity[name][-1, :] = 0
        print(f"{name:8} {capacity[name].sum():10.0f} {router_capacity[name]:10.0f} {demand[name].sum():8.0f} "
              f"{100 * demand[name].sum() / capacity[name].sum():6.2f}%")
        if abs(capacity[name].sum() / router_capacity[name] - 1) * 100 > args.capacity_tolerance:
            capacity_faults.append(name)

    # USAGE BY DIRECTION
    with numpy.errstate(divide="ignore", invalid="ignore"):
        shares = []
        for wanted in ("horizontal", "vertical"):
            names = [name for name, (direction, *rest) in maps.items() if direction == wanted]
            room = sum(capacity[name] for name in names)
            used = sum(demand[name] for name in names)
            shares.append(numpy.where(room > 0, used / room, numpy.where(used > 0, numpy.inf, numpy.nan)))
        usage = numpy.fmax(shares[0], shares[1])

    # TIGHTEST AREA
    # The router rates areas of 4 by 4 gcells, so the map's figure is the wire share of all
    # layers' capacity in such a window.
    with numpy.errstate(divide="ignore", invalid="ignore"):
        window = window_sum(sum(demand.values())) / window_sum(sum(capacity.values()))
    window = numpy.nan_to_num(window, nan=0.0, posinf=0.0)
    row, column = numpy.unravel_index(numpy.argmax(window), window.shape)
    tightest = 100 * window[row, column]
    area = [grid["grid_x"][column] / dbu, grid["grid_y"][row] / dbu]
    area += [area[0] + WINDOW * step, area[1] + WINDOW * step]
    reach = WINDOW * step
    near = (area[0] < router_area[2] + reach and area[2] > router_area[0] - reach
            and area[1] < router_area[3] + reach and area[3] > router_area[1] - reach)
    print(f"tightest area ({area[0]:.1f}, {area[1]:.1f}) ({area[2]:.1f}, {area[3]:.1f}) um: {tightest:.1f}%, "
          f"router {args.router_tightest:g}% at ({router_area[0]:.1f}, {router_area[1]:.1f}) "
          f"({router_area[2]:.1f}, {router_area[3]:.1f}) um")
    routable = numpy.isfinite(usage)
    worst = numpy.nanmax(numpy.where(routable, usage, numpy.nan))
    over = int((usage > 1).sum())
    print(f"gcells: worst direction {100 * worst:.0f}%, {over} above 100%")

    # MAP
    margin = 10
    size = args.width - 2 * margin - 110
    microns = (die_box[2] - die_box[0]) / size
    pixels = numpy.full((size + 2 * margin, args.width), WHITE, dtype=numpy.uint8)
    centres = die_box[0] + (numpy.arange(size) + 0.5) * microns
    columns = numpy.clip(((centres - die_box[0]) / step).astype(int), 0, usage.shape[1] - 1)
    rows = numpy.clip(((die_box[3] - centres) / step).astype(int), 0, usage.shape[0] - 1)
    seen = usage[numpy.ix_(rows, columns)]
    levels = numpy.clip(numpy.nan_to_num(seen) * (MAP_COLOURS - 1), 0, MAP_COLOURS - 1).round().astype(int)
    tile = numpy.where(numpy.isnan(seen), LIGHT, FIRST_MAP_COLOUR + levels)
    pixels[margin:margin + size, margin:margin + size] = tile

    # PADS, MEMORIES AND DIE
    def to_pixel(x, y):
        return margin + int((x - die_box[0]) / microns), margin + int((die_box[3] - y) / microns)

    sizes = read_sizes(args.lef_dir)
    for master, x0, y0, x1, y1 in read_blocks(args.def_file, sizes, dbu):
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        draw_box(pixels, left, top, right, bottom, GREY, filled=True)
    # Overflowing gcells are smaller than a pixel at this scale, so each gets a mark of 4 by 4.
    for row, column in numpy.argwhere(usage > 1):
        x, y = to_pixel(grid["grid_x"][column] / dbu, grid["grid_y"][row] / dbu)
        pixels[y - 3:y + 1, x:x + 4] = OVER
    left, bottom = to_pixel(area[0], area[1])
    right, top = to_pixel(area[2], area[3])
    draw_box(pixels, left - 3, top - 3, right + 3, bottom + 3, WHITE)
    left, bottom = to_pixel(die_box[0], die_box[1])
    right, top = to_pixel(die_box[2], die_box[3])
    draw_box(pixels, left, top, right - 1, bottom - 1, BLACK)

    # COLOUR SCALE
    bar_left = size + 2 * margin + 8
    bar_top, bar_bottom = margin + 60, margin + size - 10
    pixels[margin + 30:margin + 48, bar_left:bar_left + 18] = OVER
    draw_box(pixels, bar_left, margin + 30, bar_left + 17, margin + 47, BLACK)
    draw_text(pixels, ">100", bar_left + 28, margin + 32)
    for y in range(bar_top, bar_bottom + 1):
        share = (bar_bottom - y) / (bar_bottom - bar_top)
        pixels[y, bar_left:bar_left + 18] = FIRST_MAP_COLOUR + round(share * (MAP_COLOURS - 1))
    draw_box(pixels, bar_left, bar_top, bar_left + 17, bar_bottom, BLACK)
    draw_text(pixels, "%", bar_left, margin + 6)
    for percent in (0, 25, 50, 75, 100):
        y = bar_bottom - round(percent / 100 * (bar_bottom - bar_top))
        pixels[y, bar_left + 18:bar_left + 24] = BLACK
        draw_text(pixels, f"{percent}", bar_left + 28, y - 7)

    write_png(args.output, pixels, palette())
    print(f"map in {args.output}")

    # CHECK
    if capacity_faults:
        print(f"CONGESTION-MAP FAIL: capacity of {' '.join(capacity_faults)} differs from the router's "
              f"by more than {args.capacity_tolerance:g}%")
        sys.exit(1)
    if abs(tightest - args.router_tightest) > args.tolerance or not near:
        print(f"CONGESTION-MAP FAIL: tightest area {tightest:.1f}% at ({area[0]:.1f}, {area[1]:.1f}), "
              f"router {args.router_tightest:g}% at ({router_area[0]:.1f}, {router_area[1]:.1f}), "
              f"allowed {args.tolerance:g} points and one area apart")
        sys.exit(1)


if __name__ == "__main__":
    main()
