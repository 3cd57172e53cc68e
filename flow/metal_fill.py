import sys

import pya

# CORE METAL FILL
# The kit's metal fill keeps 1.5 to 2 um from every wire, which left 800 um windows over the
# routed core under the 25% that MFil.h asks of Metal2 to Metal5. Over the standard cells
# these layers take this fill in its place: squares of 2 um where they fit and of 1 um (the
# least width, MFil.a1) in the room left, 0.45 um from wires and pins and from each other
# (MFil.c and MFil.b ask 0.42). The kit's fill stays outside the core.
layers = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
drawing, pin, filler, no_fill_datatype = 0, 2, 22, 23
squares = (2.0, 1.0)
# The 16-lane grade's Metal2 left one 800 um window of the core at 24.7% with these squares
# alone, so 4 um squares (MFil.a2 allows 5) go first there.
if globals().get("lanes") == "16":
    squares = (4.0, 2.0, 1.0)
fill_space = 0.45
wire_space = 0.45
block_margin = 2.0
blocks = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
core_cells = ("sg13g2_",)

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu

def microns(value):
    return int(round(value / dbu))

# ROOM
# The core is the box of the standard cells.
core = pya.Box()
blocked = pya.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith(blocks):
        blocked.insert(inst.bbox())
    elif inst.cell.name.startswith(core_cells):
        core += inst.bbox()
if core.empty():
    # KLayout ends with status 0 on sys.exit with a message, so print it and exit 1.
    print("metal fill: no standard cells in the top cell", file=sys.stderr)
    sys.exit(1)
blocked.merge()
blocked.size(microns(block_margin))
room = pya.Region(core) - blocked

# SQUARES
# A tile is the square and the space above and to the right of it, so tiles that abut keep
# their squares apart, and a square whose tile lies in the free region keeps clear of wires.
for name, number in layers.items():
    metal = pya.Region()
    for datatype in (drawing, pin):
        metal += pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    kit_fill = pya.Region(top.shapes(layout.layer(number, filler)))
    fill = kit_fill.not_inside(room)
    top.shapes(layout.layer(number, filler)).clear()
    top.shapes(layout.layer(number, filler)).insert(fill)
    no_fill = pya.Region(top.begin_shapes_rec(layout.layer(number, no_fill_datatype)))
    free = room - metal.sized(microns(wire_space)) - no_fill
    added = 0.0
    for square in squares:
        free -= fill.sized(microns(fill_space))
        tile = layout.create_cell(f"metal_fill_tile_{name}")
        tile.shapes(layout.layer(number, filler)).insert(pya.Box(0, 0, microns(square), microns(square)))
        footprint = pya.Box(0, 0, microns(square + fill_space), microns(square + fill_space))
        holder = layout.create_cell(f"metal_fill_{name}")
        holder.fill_region(free, tile.cell_index(), footprint, None)
        # Copied out as polygons, since a region read from a cell follows that cell.
        new_fill = pya.Region(list(pya.Region(holder.begin_shapes_rec(layout.layer(number, filler))).each()))
        added += new_fill.count() * square * square
        top.shapes(layout.layer(number, filler)).insert(new_fill)
        fill += new_fill
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(tile.cell_index())
    print(f"metal fill: {name} {added / 1e6:.3f} mm2 in the core", flush=True)
layout.write(out_file)
