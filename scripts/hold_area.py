#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

HOLD_NAME = re.compile(r"hold\d+")           # the name that timing repair gives each hold buffer
HOLD_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+")
LIMIT = 0.08


def fail_to_run(message):
    print(f"HOLD-AREA ERROR: {message}")
    sys.exit(2)


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "area": None}
            elif name and words[:1] == ["CLASS"]:
                cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        fail_to_run(f"no LEF in {args.lef_dir}")
    cells = read_lef_cells(lefs)

    # COMPONENTS
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail_to_run(str(error))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail_to_run(f"{args.def_file} has no COMPONENTS section")
    components = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(components) != int(section.group(1)):
        fail_to_run(f"{args.def_file} declares {section.group(1)} components and holds {len(components)}")

    # AREAS
    # Cell area is that of the standard cells that carry logic: fill and decap (CORE SPACER),
    # macros, pads and bond pads are left out.
    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_cells = {}
    macro_area = 0.0
    for words in components:
        if len(words) < 3 or words[0] != "-":
            fail_to_run(f"unparsed component: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if master not in cells or cells[master]["area"] is None:
            fail_to_run(f"{master} of {name} is in no LEF of {args.lef_dir}")
        kind = cells[master]["class"] or ""
        area = cells[master]["area"]
        if kind == "BLOCK":
            macro_area += area
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        cell_area += area
        cell_count += 1
        if HOLD_NAME.fullmatch(name):
            if not HOLD_CELL.fullmatch(master):
                fail_to_run(f"{name} is named as a hold buffer but is a {master}")
            hold_area += area
            hold_cells[master] = hold_cells.get(master, 0) + 1
    if cell_area <= 0.0:
        fail_to_run(f"{args.def_file} holds no standard cells")

    share = hold_area / cell_area
    print(f"hold-area: {args.def_file}")
    print(f"  standard cells   {cell_count:7d} cells {cell_area:12.1f} um2 (macros {macro_area:.1f} um2 apart)")
    print(f"  hold buffers     {sum(hold_cells.values()):7d} cells {hold_area:12.1f} um2 "
          f"{100 * share:.2f}% (limit {100 * args.limit:.0f}%)")
    for master, count in sorted(hold_cells.items()):
        print(f"    {master:<24} {count:6d} x {cells[master]['area']:.2f} um2")
    if share >= args.limit:
        print(f"HOLD-AREA FAIL: hold buffers take {100 * share:.2f}% of the standard-cell area, "
              f"not under {100 * args.limit:.0f}%")
        sys.exit(1)
    print(f"HOLD-AREA PASS: hold buffers take {100 * share:.2f}% of the standard-cell area")


if __name__ == "__main__":
    main()
