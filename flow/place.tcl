source flow/settings.tcl
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
set stage_input $build_dir/4_pdn.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
# Wire length alone, to give the scan chains an order.
global_placement -skip_io -density $place_density
source flow/stitch.tcl
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
write_db $build_dir/5_1_global.odb

# SCAN ENABLE TREE
if {[info exists scan_enable_tree]} {
  source flow/scan_enable_tree.tcl
  global_connect
  estimate_parasitics -placement
}

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/place_slack.rpt
report_worst_slack -min >> $build_dir/reports/place_slack.rpt
report_tns >> $build_dir/reports/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/place_setup_end.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 > $build_dir/reports/place_hold.rpt
report_design_area > $build_dir/reports/place_area.rpt

# OUTPUT
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $build_dir/5_place.v
