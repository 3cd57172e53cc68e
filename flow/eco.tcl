source flow/settings.tcl
set stage_input $build_dir/7_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers
source flow/corners.tcl

# BEFORE
read_corner_parasitics $build_dir/eco/route.spef
report_slack $build_dir/reports/eco_before.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/eco_before_hold_end.rpt

# REPAIR ON THE ROUTED WIRES
# The fillers come out so that new and resized cells find room, and go back once the changed
# nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $build_dir/reports/eco_drc.rpt
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUT
write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells] $build_dir/8_eco.v

# REPORTS
report_design_area > $build_dir/reports/eco_area.rpt
