source flow/settings.tcl
set stage_input $build_dir/8_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/corners.tcl

# AFTER
read_corner_parasitics $build_dir/eco/eco.spef
report_slack $build_dir/reports/eco_after.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/eco_hold_end.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/eco_setup_end.rpt
