source flow/settings.tcl
set stage_input $build_dir/6_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

sta::redirect_file_begin $build_dir/reports/grt_before_repair.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 3
sta::redirect_file_end

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing

sta::redirect_file_begin $build_dir/reports/grt_slack.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
sta::redirect_file_end

# TRIAL STOP
# FLOW_STOP=global_route ends a trial layout here, with the repaired global routes saved.
if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global_route"} {
  report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/grt_setup_end.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build_dir/reports/grt_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/grt_hold_end.rpt
  report_design_area > $build_dir/reports/grt_area.rpt
  write_db $build_dir/7_1_global.odb
  exit
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antennas.rpt

# OUTPUT
write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells] $build_dir/7_route.v

# REPORTS
# Still on the global routes' estimates. The ECO stage times the extracted wires.
report_worst_slack -max > $build_dir/reports/route_slack.rpt
report_worst_slack -min >> $build_dir/reports/route_slack.rpt
report_tns >> $build_dir/reports/route_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/route_setup_end.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/route_hold_end.rpt
report_checks -path_delay min -group_path_count 3 > $build_dir/reports/route_hold.rpt
report_design_area > $build_dir/reports/route_area.rpt
