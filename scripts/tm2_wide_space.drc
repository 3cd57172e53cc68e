# TopMetal2 space beside wide lines, as the kit's recommended rule TM2.bR words it: where a
# TopMetal2 line is wider than 5.0 um and another runs beside it for more than 50.0 um, the two
# keep 5.0 um apart. The kit's deck measures this with shielding, so in its deep mode a wide
# line hides its own edge from a wide neighbour, and two wide lines side by side give no marker.
# Here the edges are measured without shielding.
# Run by: klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=CELL -rd report=LYRDB
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
flat

width = 5.0
run = 50.0
space = 5.0
topmetal2 = input(134, 0)
wide = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
log("TM2.bR: #{topmetal2.count} TopMetal2 shapes, #{wide.count} wide parts")
topmetal2.separation(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
  .output("TM2.bR", "TopMetal2 space beside a line wider than #{width} um over a run of more than #{run} um is #{space} um")
log("TM2.bR done")
