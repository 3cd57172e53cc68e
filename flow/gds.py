import re
import sys

import pya

# FLATTEN
# The kit's metal fill places cells of its own in the top cell. Their shapes go into the top
# cell itself, so that the cells of the layout stay those of the database.
if "in_file" in globals():
    layout = pya.Layout()
    layout.read(in_file)
    top_cell = layout.top_cell()
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if re.fullmatch(flatten, cell.name)]
    for layer in layout.layer_indexes():
        shapes = top_cell.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(fill_cells)
        flat = pya.Region(shapes)
        if not flat.is_empty():
            top_cell.shapes(layer).insert(flat)
    layout.delete_cells(fill_cells)
    layout.write(out_file)
    print(f"gds: {len(fill_cells)} fill cells flattened, wrote {out_file}")
    sys.exit(0)

top_name = top
lef_list = lef_files.split()
gds_list = gds_files.split()
extra_list = extra_files.split() if extra_files else []
# The SRAM views hold empty placeholder cells of the bit array.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# DEF
# LEF files are named with full paths, because a technology file would look for them beside
# the DEF and drop every via it cannot find with no more than a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_list
config.read_lef_with_def = False
config.produce_pin_names = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    # KLayout ends with status 0 on sys.exit with a message, so print it and exit 1.
    print(f"gds: {def_file} has no cell {top_name}", file=sys.stderr)
    sys.exit(1)

# CELL VIEWS
# The abstracts from LEF are emptied and the kit's layouts take their place by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_list:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top_cell)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

# SEAL RING AND FILL
# Flattened into the top cell, so that the cells of the layout stay those of the database.
for path in extra_list:
    extra = pya.Layout()
    extra.read(path)
    for source in extra.top_cells():
        source.flatten(True)
        for layer in extra.layer_indexes():
            info = extra.get_info(layer)
            target = merged.layer(info.layer, info.datatype)
            merged_top.shapes(target).insert(source.shapes(layer), pya.ICplxTrans(extra.dbu / merged.dbu))

if errors:
    print(f"gds: {errors} faults, nothing written", file=sys.stderr)
    sys.exit(1)
merged.write(out_file)
print(f"gds: wrote {out_file} with {merged.cells()} cells")
