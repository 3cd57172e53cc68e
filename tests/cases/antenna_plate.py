# Run by klayout -zz with -rd out_file=PATH. A single gate on a Metal1 plate of about 850 times
# its area, with no diode, which the antenna deck must flag.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("plate")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}


def box(layer, left, bottom, right, top):
    cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top))


box("Activ", 0.0, 0.0, 2.0, 1.0)
box("GatPoly", 0.9, -0.5, 1.03, 1.8)
box("GatPoly", 0.7, 1.6, 1.2, 2.1)
box("Cont", 0.87, 1.77, 1.03, 1.93)
box("Metal1", 0.0, 1.5, 12.0, 12.0)
layout.write(out_file)
