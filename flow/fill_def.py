import re
import sys

import pya

# FILL FROM THE GDS
# The fill of the final GDS (datatype 22 on the layers named below, the kit's and ours) is
# written into a copy of the DEF, so that the extraction sees the metal that the masks carry.
# form=net puts it on a special net of its own (USE GROUND), which the extraction reads as
# ground. form=fills writes a FILLS section, and form=blockages layer blockages, for trials.
layer_names = globals().get("layers", "Metal1 Metal2 Metal3 Metal4 Metal5").split()
form = globals().get("form", "net")
fill_net = globals().get("net", "metal_fill")


# Run by klayout, sys.exit with a message ends with status 0 and prints nothing.
def fail(message):
    print(f"fill def: {message}", flush=True)
    sys.exit(1)


if form not in ("net", "fills", "blockages"):
    fail(f"unknown form {form}")

# LAYERS
# The GDS number of each layer's fill, from the kit's layer map.
fill_layers = {}
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "FILL" and fields[0] in layer_names:
            fill_layers[fields[0]] = (int(fields[2]), int(fields[3]))
missing = [name for name in layer_names if name not in fill_layers]
if missing:
    fail(f"no fill layer for {' '.join(missing)} in {map_file}")

# DEF
with open(def_file) as text:
    design = text.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
if not units:
    fail(f"{def_file} has no UNITS line")
def_units = int(units.group(1))
if form == "fills" and re.search(r"^FILLS \d+ ;", design, re.M):
    fail(f"{def_file} has a FILLS section already")
if form == "net" and re.search(rf"^\s+- {re.escape(fill_net)}\s", design, re.M):
    fail(f"{def_file} has a net {fill_net} already")

# SHAPES
# Every fill shape of the top cell and any cell below it, as rectangles in DEF units. A shape
# that is not a rectangle is cut into rectangles.
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = layout.dbu * def_units
rectangles = {}
cut = 0
for name in layer_names:
    index = layout.find_layer(*fill_layers[name])
    boxes = []
    if index is not None:
        shapes = pya.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        for polygon in shapes.each():
            if polygon.is_box():
                boxes.append(polygon.bbox())
                continue
            cut += 1
            for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
                if not piece.is_box():
                    fail(f"a {name} fill shape at {piece.bbox()} is not Manhattan")
                boxes.append(piece.bbox())
    rectangles[name] = [tuple(int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top))
                        for box in boxes]
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rectangles[name]) / def_units ** 2
    print(f"fill def: {name} {len(rectangles[name])} shapes, {area / 1e6:.3f} mm2", flush=True)
total = sum(len(boxes) for boxes in rectangles.values())
if total == 0:
    fail(f"no fill on {' '.join(layer_names)} in {gds_file}")
if cut:
    print(f"fill def: {cut} shapes cut into rectangles")

def rect(box):
    return "( %d %d ) ( %d %d )" % box

# WRITING
lines = []
if form == "net":
    lines.append(f"    - {fill_net} + USE GROUND")
    for name, boxes in rectangles.items():
        lines.extend(f"      + RECT {name} {rect(box)}" for box in boxes)
    lines.append("      ;")
    count = re.search(r"^SPECIALNETS (\d+) ;", design, re.M)
    if not count:
        fail(f"{def_file} has no SPECIALNETS section")
    head = design[:count.start()] + f"SPECIALNETS {int(count.group(1)) + 1} ;"
    end = design.index("\nEND SPECIALNETS", count.end())
    design = head + design[count.end():end] + "\n" + "\n".join(lines) + design[end:]
else:
    section = "FILLS" if form == "fills" else "BLOCKAGES"
    for name, boxes in rectangles.items():
        for start in range(0, len(boxes), 1000):
            lines.append(f"    - LAYER {name}")
            lines.extend(f"      RECT {rect(box)}" for box in boxes[start:start + 1000])
            lines.append("      ;")
    entries = sum(line.startswith("    - LAYER") for line in lines)
    existing = re.search(rf"^{section} (\d+) ;", design, re.M)
    if existing:
        end = design.index(f"\nEND {section}", existing.end())
        design = (design[:existing.start()] + f"{section} {int(existing.group(1)) + entries} ;"
                  + design[existing.end():end] + "\n" + "\n".join(lines) + design[end:])
    else:
        at = re.search(r"^SPECIALNETS \d+ ;", design, re.M).start()
        design = design[:at] + f"{section} {entries} ;\n" + "\n".join(lines) + f"\nEND {section}\n\n" + design[at:]

with open(out_file, "w") as text:
    text.write(design)
print(f"fill def: {total} fill shapes as {form} in {out_file}")
