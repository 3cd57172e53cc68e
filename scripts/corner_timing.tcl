# Exit 2 is a timing run that could not be made. Slack is judged by scripts/corner_figures.py.
proc fail_to_run {message} {
  puts "CORNER-TIMING ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR CORNER_TIMING_DB CORNER_TIMING_SPEF CORNER_TIMING_CORNER CORNER_TIMING_REPORT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set database $::env(CORNER_TIMING_DB)
set spef $::env(CORNER_TIMING_SPEF)
set corner $::env(CORNER_TIMING_CORNER)
set modes {func shift capture}

# CORNERS
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
    RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  fail_to_run "no corner $corner"
}
foreach file [list $database $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail_to_run "cannot read $file"
  }
}

# DESIGN AND MODES
# Each mode in a scene of its own at this corner, with the tree built and clocks propagated.
set ::clock_tree_built 1
if {[catch {
  set libs [lmap lib [dict get $corner_libs $corner] {set lib $platform_dir/lib/$lib.lib}]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }
} message]} {
  fail_to_run $message
}

# ANNOTATION
# A net with pins that the SPEF does not hold would be timed with no wire at all.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail_to_run "no annotation report: $annotation"
}

# WORST PATHS
set report [open $::env(CORNER_TIMING_REPORT) w]
puts $report "corner $corner"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "unannotated drivers $unannotated"
foreach mode $modes {
  set scene [sta::find_scene ${mode}_$corner]
  foreach side {max min} check {setup hold} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -scenes $scene]
    set worst ""
    foreach path $paths {
      set slack [expr {1e9 * [$path slack]}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path pin]]]
      }
    }
    if {$worst eq ""} {
      close $report
      fail_to_run "no $check path in $mode mode"
    }
    puts $report [format "%s %s %.4f ns at %s" $mode $check {*}$worst]
  }
}
close $report
puts "CORNER-TIMING DONE: $corner, $spef"
