import sys

import pya

# FEOL FILL
# Activ and GatPoly fill for the areas that no cell covers: the macro halos, the band between
# the core and the pads, the corners and the edge inside the seal ring. The kit's own Activ
# and GatPoly fill did not end in 7 minutes on this die and had taken 23 GB by then.
# Activ fills the band outside the pad ring, under and between the bond pads, and GatPoly all
# inside the ring. Each keeps to squares of its own, since the two must stand 1.1 um apart
# (AFil.c, GFil.d), and a mixed tile would leave too little of either.
activ_size = 3.4
activ_space = 1.0                      # AFil.b
gatpoly_size = 3.4
gatpoly_space = 0.8                    # GFil.c
layer_gap = 1.1                        # between the Activ and the GatPoly regions
keep_out = 1.5                         # from cell outlines, their Activ, GatPoly and wells
frame_margin = 2.0                     # inside the seal ring
activ_fill = (1, 22)
gatpoly_fill = (5, 22)
pad_ring_masters = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
bond_pad_master = "bondpad_70x70"

# DIE AND CELLS
# Read without the layer map, so that every cell keeps its LEF outline. Bond pads carry
# only the top metals and passivation, so fill may pass under them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1       # LEF outlines, not the FOREIGN cells
config.dbu = 0.001
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
dbu = design.dbu

def microns(value):
    return int(round(value / dbu))

cells = pya.Region()
pad_ring = pya.Box()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or name == bond_pad_master:
        continue
    cells.insert(inst.bbox())
    if name.startswith(pad_ring_masters):
        pad_ring += inst.bbox()
cells.merge()
cells.size(microns(keep_out))
if pad_ring.empty():
    # KLayout ends with status 0 on sys.exit with a message, so print it and exit 1.
    print("fill: no pad ring in the DEF", file=sys.stderr)
    sys.exit(1)

seal = pya.Layout()
seal.read(seal_file)
ring = pya.Region(seal.top_cell().begin_shapes_rec(seal.layer(39, 0)))
ring.transform(pya.ICplxTrans(seal.dbu / dbu))
frame = ring.holes()
if frame.is_empty():
    print("fill: the seal ring has no inner edge", file=sys.stderr)
    sys.exit(1)
frame.size(-microns(frame_margin))

inside = pya.Region(pad_ring)
activ_region = (frame - inside).sized(-microns(layer_gap / 2)) - cells
gatpoly_region = (frame & inside).sized(-microns(layer_gap / 2)) - cells

# TILES
fill = pya.Layout()
fill.dbu = dbu
fill_top = fill.create_cell(top.name)

def fill_with(region, layer, size, space, name):
    tile = fill.create_cell(name)
    tile.shapes(fill.layer(*layer)).insert(pya.Box(0, 0, microns(size), microns(size)))
    # A tile is the square and the space above and to the right of it, so tiles that abut
    # keep their squares apart.
    footprint = pya.Box(0, 0, microns(size + space), microns(size + space))
    fill_top.fill_region(region, tile.cell_index(), footprint, None)
    return fill_top.begin_shapes_rec(fill.layer(*layer))

fill_with(activ_region, activ_fill, activ_size, activ_space, "activ_fill_tile")
fill_with(gatpoly_region, gatpoly_fill, gatpoly_size, gatpoly_space, "gatpoly_fill_tile")
fill_top.flatten(True)

# REPORT
chip = top.bbox().area() * dbu * dbu
for label, layer in (("Activ", activ_fill), ("GatPoly", gatpoly_fill)):
    area = pya.Region(fill_top.begin_shapes_rec(fill.layer(*layer))).area() * dbu * dbu
    print(f"fill: {label} fill {area / 1e6:.3f} mm2, {100 * area / chip:.1f}% of the die")
fill.write(out_file)
