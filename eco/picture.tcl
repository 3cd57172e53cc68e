set platform_dir $::env(PLATFORM_DIR)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# VIEW
# The inner half of the first north pad pair and the core ring below it, on the two top metals.
set pads [lsort [lmap inst [$block getInsts] {
  expr {[string match "u_pad_v*_north_0" [$inst getName]] ? [$inst getName] : [continue]}
}]]
set x0 1e9
set x1 -1e9
set y0 1e9
foreach name $pads {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin] / $dbu)}]
  set x1 [expr {max($x1, [$box xMax] / $dbu)}]
  set y0 [expr {min($y0, [$box yMin] / $dbu)}]
}
set core_top [expr {[[$block getCoreArea] yMax] / $dbu}]
set area [list [expr {$x0 - 20}] [expr {$core_top - 20}] [expr {$x1 + 20}] [expr {$y0 + 60}]]

gui::set_display_controls "Layers/*" visible false
foreach layer {TopMetal1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
save_image -area $area -width 700 $::env(STRAPS_PNG)
exit
