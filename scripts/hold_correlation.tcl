# Exit 2 is a reading that could not be made.
proc fail_to_run {message} {
  puts "HOLD-CORRELATION ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR HOLD_DB HOLD_CASE HOLD_ENDS HOLD_REPORT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set case $::env(HOLD_CASE)
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "extract"}]
set modes {func shift capture}
set fast_libs {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
set slow_libs {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
set fast_files [lmap lib $fast_libs {set lib $platform_dir/lib/$lib.lib}]
set slow_files [lmap lib $slow_libs {set lib $platform_dir/lib/$lib.lib}]
set ::clock_tree_built 1

# DESIGN AND SCENES
# fast_alone: the fast corner and the func mode alone, as the sign-off times them.
# flow: both corners and every mode in one session, as the flow's repair stages load them.
if {[catch {
  switch $case {
    fast_alone {
      foreach lib $fast_files { read_liberty $lib }
      read_db $::env(HOLD_DB)
      read_sdc constraints/func.sdc
      set_propagated_clock [all_clocks]
      set scene [[sta::cmd_scene] name]
    }
    flow {
      foreach lib [concat $slow_files $fast_files] { read_liberty $lib }
      read_db $::env(HOLD_DB)
      foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
      }
      foreach mode $modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_files
        define_scene ${mode}_fast -mode $mode -liberty $fast_files
      }
      set_mode func
      set scene func_fast
    }
    default {
      fail_to_run "unknown case $case"
    }
  }
} message]} {
  fail_to_run $message
}

# PARASITICS
# A SPEF file, the router's own extraction as it is or with the capacitance of the minimum RC
# corner, or the placement estimate that the flow's repair stages use.
if {[catch {
  switch $parasitics {
    extract -
    extract_scaled {
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      set spef [file rootname $::env(HOLD_REPORT)].spef
      write_spef $spef
      if {$parasitics eq "extract_scaled"} {
        exec sed -i "0,/^\\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/" $spef
      }
      read_spef $spef
    }
    placement {
      source $platform_dir/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      read_spef $parasitics
    }
  }
} message]} {
  fail_to_run $message
}

# ENDPOINTS
# Each line of HOLD_ENDS names an endpoint pin and the sign-off's hold slack there.
set report [open $::env(HOLD_REPORT) w]
puts $report "case $case, parasitics [file tail $parasitics], scene $scene"
puts $report [format "%-55s %9s %9s %9s %9s %9s" endpoint signoff slack arrival required clk_pin]
set ends [open $::env(HOLD_ENDS)]
while {[gets $ends line] >= 0} {
  lassign $line pin signoff_slack
  set paths [sta::find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1 -scenes [sta::find_scene $scene]]
  if {[llength $paths] == 0} {
    fail_to_run "no hold path to $pin"
  }
  set path [lindex $paths 0]
  set slack [expr {1e9 * [$path slack]}]
  set arrival [expr {1e9 * [$path data_arrival_time]}]
  set required [expr {1e9 * [$path data_required_time]}]
  set clock_pin ""
  set inst [file dirname $pin]
  if {[string match *u_macro* $inst]} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 [get_pins $inst/A_CLK]
    set text [sta::redirect_string_end]
    regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock_pin
  }
  puts $report [format "%-55s %9.4f %9.4f %9.4f %9.4f %9s" $pin $signoff_slack $slack $arrival $required $clock_pin]
}
close $ends

# WORST
sta::redirect_string_begin
report_worst_slack -min -digits 4
set text [sta::redirect_string_end]
puts $report "worst hold in $scene: [string trim $text]"
close $report
puts "HOLD-CORRELATION DONE: $case"
