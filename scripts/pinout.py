#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

SIDES = ("south", "east", "north", "west")
# Placement orientations that turn a cell by a quarter, and so swap its width and height.
QUARTER_TURNS = {"W", "E", "FW", "FE"}


def fail_to_run(message):
    print(f"PINOUT ERROR: {message}")
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail_to_run(f"{path} has no {name} section")
    return [statement for statement in match.group(1).split(";\n") if statement.strip()]


def lef_size(path, cell):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_run(str(error))
    match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S)
    if not match:
        fail_to_run(f"{path} gives no SIZE for {cell}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bond-pad", required=True, help="bond pad cell")
    parser.add_argument("--bond-lef", required=True, help="LEF of the bond pad cell")
    parser.add_argument("--pad-cells", default="sg13g2_IOPad", help="prefix of the pad cells")
    parser.add_argument("--bond-prefix", default="IO_BOND_", help="bond pad name before its pad cell's")
    parser.add_argument("--pads", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail_to_run(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail_to_run(f"{args.def_file} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width, height = lef_size(args.bond_lef, args.bond_pad)

    # PADS AND BOND PADS
    pads, bonds = {}, {}
    for statement in section(text, "COMPONENTS", args.def_file):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail_to_run(f"unparsed component: {' '.join(words)[:80]}")
        name, master = unescape(words[1]), words[2]
        if master.startswith(args.pad_cells):
            pads[name] = master
        elif master == args.bond_pad:
            if "(" not in words:
                fail_to_run(f"bond pad {name} is not placed")
            at = words.index("(")
            x, y, orientation = int(words[at + 1]) / dbu, int(words[at + 2]) / dbu, words[at + 4]
            size_x, size_y = (height, width) if orientation in QUARTER_TURNS else (width, height)
            bonds[name] = (x + size_x / 2, y + size_y / 2)

    # NETS
    # A signal pad's bond pad is on the port's net with the pad cell's pad pin, and a supply
    # pad's bond pad is on its supply net.
    nets, pad_pins = {}, {}
    for kind in ("SPECIALNETS", "NETS"):
        for statement in section(text, kind, args.def_file):
            if " pad )" not in statement:
                continue
            net = unescape(statement.split()[1])
            connections = re.findall(r"\( (\S+) (\S+) \)", statement)
            for instance, pin in connections:
                instance = unescape(instance)
                if instance in bonds and pin == "pad":
                    nets[instance] = net
                elif instance in pads and pin == "pad":
                    pad_pins[instance] = net

    failures = []
    rows = []
    for pad, master in sorted(pads.items()):
        bond = args.bond_prefix + pad
        if bond not in bonds:
            failures.append(f"pad {pad} has no bond pad {bond}")
            continue
        if bond not in nets:
            failures.append(f"bond pad {bond} is on no net")
            continue
        if pad in pad_pins and pad_pins[pad] != nets[bond]:
            failures.append(f"pad {pad} is on {pad_pins[pad]}, its bond pad on {nets[bond]}")
        x, y = bonds[bond]
        distances = (y - y0, x1 - x, y1 - y, x - x0)
        side = SIDES[distances.index(min(distances))]
        rows.append({"side": side, "x": x, "y": y, "cell": master, "instance": pad, "net": nets[bond]})
    for bond in sorted(set(bonds) - {args.bond_prefix + pad for pad in pads}):
        failures.append(f"bond pad {bond} belongs to no pad cell")
    if len(pads) != args.pads:
        failures.append(f"{len(pads)} pad cells, not {args.pads}")
    if len(bonds) != args.pads:
        failures.append(f"{len(bonds)} bond pads, not {args.pads}")
    for failure in failures:
        print(f"PINOUT FAIL: {failure}")
    if failures:
        sys.exit(1)

    # ORDER
    # Counter-clockwise from the southwest corner: the south side west to east, the east side
    # south to north, the north side east to west and the west side north to south.
    keys = {"south": lambda row: row["x"], "east": lambda row: row["y"],
            "north": lambda row: -row["x"], "west": lambda row: -row["y"]}
    ordered = []
    for side in SIDES:
        ordered += sorted((row for row in rows if row["side"] == side), key=keys[side])

    header = ("Pad", "Side", "Net", "Pad cell", "Instance", "X (um)", "Y (um)")
    table = [(str(number), row["side"], row["net"], row["cell"], row["instance"], f"{row['x']:.2f}",
              f"{row['y']:.2f}") for number, row in enumerate(ordered, 1)]
    widths = [max(len(cells[column]) for cells in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    lines = [
        f"This file is generated by ``scripts/pinout.py`` from the routed layout (``{args.def_file}``). "
        "Run ``make pinout`` to write it again.",
        "",
        "Pinout",
        "======",
        "",
        textwrap.fill(
            f"The die is {x1 - x0:.2f} um square, with its origin at the southwest corner. Its {len(rows)} "
            "pads are numbered counter-clockwise from that corner: the south side from west to east, then the "
            "east side from south to north, the north side from east to west and the west side from north to "
            f"south. The south side has {counts['south']} pads, the east {counts['east']}, the north "
            f"{counts['north']} and the west {counts['west']}. Each position is the centre of the pad's "
            f"{width:g} x {height:g} um bond pad on TopMetal2.", width=100),
        "",
        rule,
        line(header),
        rule,
    ] + [line(cells) for cells in table] + [rule]
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"PINOUT PASS: {len(rows)} pads written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail_to_run(f"{type(error).__name__}: {error}")
