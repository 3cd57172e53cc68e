# ARGUMENTS
set out_dir [lindex $argv 0]
set period [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set threads $::env(THREADS)
# Macros for the RTL, as NAME=VALUE words (ACQ_LANES=16 for the 16-lane grade); none by default.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}

set_thread_count $threads

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Pads would otherwise serve as buffers, and scan flops are put in by the layout flow.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
# Registers keep their source names and polarity, so the checks against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates on register enables. Their test enable is tied low here and put on scan_en
# with the scan flops.
set_clock_gating -cells sg13g2_slgcp_1
read_rtl -top badalona_acq {*}$defines {*}$rtl_files

# BUILD
# Every register is timed at the core period, with no mode constraints. Gate inference takes no
# enable on a path that an exception covers, nor one fed by a port through the test clock mux, so
# under the func constraints it gated nothing (runs/clock_gating.rst). The layout times every mode
# against its own constraints.
synthesize -effort medium -period $period -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/paths_end.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
