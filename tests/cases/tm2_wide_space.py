# Run by klayout -zz with -rd out_file=PATH. Two pairs of TopMetal2 lines 200 um long and 4 um
# apart, each breaking the kit's recommended rule TM2.bR (5 um beside a line wider than 5 um over
# a run of more than 50 um): two 10 um lines, as the two core ring segments on a side were drawn
# before, and a 10 um line with a 3 um one.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_pairs")
topmetal2 = layout.layer(134, 0)
for bottom, top in ((0.0, 10.0), (14.0, 24.0), (100.0, 110.0), (114.0, 117.0)):
    cell.shapes(topmetal2).insert(db.DBox(0.0, bottom, 200.0, top))
layout.write(out_file)
