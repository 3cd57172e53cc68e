#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

BACKGROUND = (255, 255, 255)
CELLS = (200, 200, 200)
MACROS = (120, 120, 140)
PADS = (160, 160, 160)
NEW = (220, 20, 20)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the ECO's layout")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--size", type=int, default=560)
    parser.add_argument("--ppm", required=True)
    args = parser.parse_args()

    sizes = {}
    for name in os.listdir(args.lef_dir):
        if name.endswith(".lef"):
            text = open(os.path.join(args.lef_dir, name)).read()
            for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
                sizes[macro] = (float(width), float(height))
    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    start = {netlist.unescape(name) for name in re.findall(r"^\s*-\s+(\S+)\s+\S+", open(args.start).read().split("END COMPONENTS")[0], re.M)}
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    image = [[BACKGROUND] * args.size for _ in range(args.size)]
    new_cells = []

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) * scale)), min(args.size, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(args.size, int((x1 - die[0]) * scale) + 1)):
                image[row][column] = colour

    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
        name, master, x, y, orient = match.groups()
        name = netlist.unescape(name)
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        if name not in start:
            new_cells.append((x0, y0, width, height))
            continue
        colour = MACROS if master.startswith("RM_") else PADS if "IOPad" in master or "bondpad" in master else CELLS
        fill(x0, y0, x0 + width, y0 + height, colour)
    # The new cells are drawn last and 3 pixels wide at least, so that they show at this scale.
    grow = 1.5 / scale
    for x0, y0, width, height in new_cells:
        centre_x, centre_y = x0 + width / 2, y0 + height / 2
        half_x, half_y = max(width / 2, grow), max(height / 2, grow)
        fill(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y, NEW)
    with open(args.ppm, "wb") as out:
        out.write(f"P6 {args.size} {args.size} 255\n".encode())
        out.write(bytes(value for row in image for pixel in row for value in pixel))
    print(f"FLIP-PICTURE: {len(new_cells)} new cells marked")
    if not new_cells:
        sys.exit(1)


if __name__ == "__main__":
    main()
