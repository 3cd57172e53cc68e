set platform_dir $::env(PLATFORM_DIR)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# ROUTED LAYOUT
# Wires, macros and pads as drawn, without the supply grid, which would cover everything else.
if {[info exists ::env(ROUTED_PNG)]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -width 700 $::env(ROUTED_PNG)
  exit
}
gui::set_display_controls "Nets/*" visible false

# Cells are too small to draw at this scale, so the placement shows as its density.
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 700 $::env(PLACED_PNG)
gui::set_display_controls "Heat Maps/Placement Density" visible false

gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 700 $::env(CONGESTION_PNG)
exit
