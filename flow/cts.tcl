source flow/settings.tcl
set stage_input $build_dir/5_place.odb
source flow/setup.tcl
source flow/scenes.tcl
source tools/layout_hooks.tcl
set_routing_layers -signal $signal_layers

# CLOCK TREE
# Built in capture mode, where the test muxes pass core_clk to the sample and ring domains, so
# a single tree from the core_clk pad balances their flops with the core's. In func mode the
# sample_clk and ring_clk pads join that tree at the muxes. The tree passes through the root
# and leaf gates, and the SRAM clock pins behind their wrapper gates and the root enable flops
# are sinks of it like every other flop.
set_mode $cts_mode
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr $cts_ndr {*}$tree_options
set_mode $mode

# CONSTRAINTS AFTER THE TREE
# Read again with the tree built, so that budgets counted from the clock arrival follow it.
set ::clock_tree_built 1
read_modes
set_mode $mode
detailed_placement
estimate_parasitics -placement

sta::redirect_file_begin $build_dir/reports/cts_before_repair.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
sta::redirect_file_end

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/cts_slack.rpt
report_worst_slack -min >> $build_dir/reports/cts_slack.rpt
report_tns >> $build_dir/reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/cts_setup_end.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/cts_hold_end.rpt
report_checks -path_delay min -group_path_count 3 > $build_dir/reports/cts_hold.rpt
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_design_area > $build_dir/reports/cts_area.rpt

# OUTPUT
write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
