import argparse
import sys

import pya


def fail_to_run(message):
    print(f"GDS-FROZEN ERROR: {message}")
    sys.exit(2)


def shapes_by_layer(cell, layout):
    """Region of the cell's own shapes on each layer, by "layer/datatype"."""
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(cell.shapes(index))
        texts = sorted(str(shape.text) for shape in cell.shapes(index).each(pya.Shapes.STexts))
        if not region.is_empty() or texts:
            regions[f"{info.layer}/{info.datatype}"] = (region, texts)
    return regions


def instances(cell):
    return sorted(f"{child.cell.name} {child.cplx_trans}" for child in cell.each_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--free-layers", nargs="*", type=int, default=[],
                        help="GDS layer numbers that may change, with every datatype")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = pya.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail_to_run(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail_to_run(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    free = set(arguments.free_layers)

    def is_free(key):
        return int(key.split("/")[0]) in free

    def cell_only_free(layout, cell):
        return all(is_free(key) for key in shapes_by_layer(cell, layout)) and not list(cell.each_inst())

    misses = []

    # CELLS
    # A cell of both layouts must be the same, and a new one may hold free layers only, such
    # as a new via.
    names_before = {cell.name for cell in before.each_cell()}
    names_after = {cell.name for cell in after.each_cell()}
    for name in sorted(names_before - names_after):
        misses.append(f"cell {name} is gone")
    for name in sorted(names_after - names_before):
        if not cell_only_free(after, after.cell(name)):
            misses.append(f"new cell {name} holds a layer that must not change")
    compared = 0
    for name in sorted(names_before & names_after):
        cell_before = before.cell(name)
        cell_after = after.cell(name)
        if instances(cell_before) != instances(cell_after):
            changed = set(instances(cell_before)) ^ set(instances(cell_after))
            fixed = [item for item in changed if item.split()[0] in names_before & names_after
                     or not cell_only_free(after, after.cell(item.split()[0]))]
            if fixed:
                misses.append(f"{name}: {len(fixed)} placements differ, such as {sorted(fixed)[0]}")
        regions_before = shapes_by_layer(cell_before, before)
        regions_after = shapes_by_layer(cell_after, after)
        for key in sorted(set(regions_before) | set(regions_after)):
            compared += 1
            if is_free(key):
                continue
            region_before, texts_before = regions_before.get(key, (pya.Region(), []))
            region_after, texts_after = regions_after.get(key, (pya.Region(), []))
            difference = region_before ^ region_after
            if not difference.is_empty() or texts_before != texts_after:
                box = difference.bbox()
                scale = before.dbu
                misses.append(f"{key} differs in {name}: {difference.count()} pieces within "
                              f"({box.left * scale:.3f}, {box.bottom * scale:.3f}) to "
                              f"({box.right * scale:.3f}, {box.top * scale:.3f}) um"
                              + (", texts differ" if texts_before != texts_after else ""))

    for miss in misses:
        print(f"GDS-FROZEN FAIL: {miss}")
    if misses:
        sys.exit(1)
    print(f"GDS-FROZEN PASS: {len(names_before & names_after)} cells and {compared} cell layers compared, "
          f"every layer but {', '.join(str(layer) for layer in sorted(free)) or 'none'} unchanged")


if __name__ == "__main__":
    main()
