#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_sizes(lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        master = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_cells(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            cells.append((name.replace("\\", ""), master, int(place.group(1)) / units, int(place.group(2)) / units))
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="Placement density of one unit of a placed DEF, by tile.")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--unit", required=True, help="instance name prefix, such as u_core.u_fft.")
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--pgm", help="grey map of the unit's share of each tile's area")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_dir)
    die, cells = read_cells(arguments.def_file)
    if not cells:
        print(f"UNIT-DENSITY ERROR: no placed cells in {arguments.def_file}")
        return 2
    columns = int(die[2] // arguments.tile) + 1
    rows = int(die[3] // arguments.tile) + 1
    unit_area = [[0.0] * columns for _ in range(rows)]
    all_area = [[0.0] * columns for _ in range(rows)]
    missing = set()
    count = 0
    total = 0.0
    box = [die[2], die[3], 0.0, 0.0]
    for name, master, x, y in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if width * height > 2000:
            continue
        column = int((x + width / 2) // arguments.tile)
        row = int((y + height / 2) // arguments.tile)
        all_area[row][column] += width * height
        if name.startswith(arguments.unit):
            unit_area[row][column] += width * height
            count += 1
            total += width * height
            box = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    if missing:
        print(f"UNIT-DENSITY ERROR: no LEF size for {', '.join(sorted(missing))}")
        return 2
    if count == 0:
        print(f"UNIT-DENSITY ERROR: no cell of {arguments.unit} in {arguments.def_file}")
        return 2

    tile_area = arguments.tile * arguments.tile
    used = [(unit_area[r][c], all_area[r][c], r, c) for r in range(rows) for c in range(columns) if unit_area[r][c] > 0]
    half = sorted(used, reverse=True)
    covered = 0.0
    core_tiles = 0
    for area, _, _, _ in half:
        covered += area
        core_tiles += 1
        if covered >= 0.9 * total:
            break
    densest = max(used, key=lambda item: item[1])
    print(f"unit {arguments.unit}: {count} cells, {total:.0f} um2")
    print(f"extent ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) um, "
          f"{(box[2] - box[0]) * (box[3] - box[1]) / 1e6:.3f} mm2")
    print(f"tiles of {arguments.tile:.0f} um holding its cells: {len(used)}, 90% of its area in {core_tiles}")
    print(f"densest tile of its own cells: {100 * half[0][0] / tile_area:.1f}% of the tile at "
          f"({half[0][3] * arguments.tile:.0f}, {half[0][2] * arguments.tile:.0f}) um")
    print(f"densest tile it shares, all cells: {100 * densest[1] / tile_area:.1f}% of the tile at "
          f"({densest[3] * arguments.tile:.0f}, {densest[2] * arguments.tile:.0f}) um, "
          f"{100 * densest[0] / tile_area:.1f}% its own")

    if arguments.pgm:
        with open(arguments.pgm, "w") as out:
            out.write(f"P2\n{columns} {rows}\n255\n")
            for row in reversed(range(rows)):
                out.write(" ".join(str(min(255, int(255 * unit_area[row][c] / tile_area))) for c in range(columns)))
                out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
