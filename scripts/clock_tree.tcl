# Exit 1 is a missed limit and 2 a check that could not run.
proc fail_to_run {message} {
  puts "CLOCK-TREE ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR CLOCK_TREE_DB CLOCK_TREE_REPORT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set database $::env(CLOCK_TREE_DB)
set report_file $::env(CLOCK_TREE_REPORT)
set parasitics [expr {[info exists ::env(CLOCK_TREE_PARASITICS)] ? $::env(CLOCK_TREE_PARASITICS) : "placement"}]
set insertion_limit 3.5
set skew_limit 0.6
set clock core_clk
set modes {func shift capture}
set macro_masters {RM_IHPSG13_1P_*}

# DESIGN
if {![file readable $database]} {
  fail_to_run "cannot read $database"
}
if {[catch {
  set libs [lmap lib {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
      RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C} {
    set lib $platform_dir/lib/$lib.lib
  }]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $libs
  }
  source $platform_dir/setRC.tcl
} message]} {
  fail_to_run $message
}

# SINKS AND ARRIVALS
# Every register and SRAM clock pin that the rising core clock reaches in the mode's own scene,
# with its late arrival from the core_clk pad at the slow corner. Clock gates are no sinks.
proc late_arrival {scene pin clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

set report [open $report_file w]
set misses {}
if {[catch {
  set candidates [all_registers -edge_triggered -clock_pins]
  foreach macro [get_cells -quiet -filter "ref_name =~ $macro_masters" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
      lappend candidates $pin
    }
  }
  set candidates [lsort -unique $candidates]
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {[file readable $parasitics]} {
    read_spef $parasitics
  } else {
    error "no parasitics from $parasitics"
  }

  foreach mode $modes {
    set early ""
    set late ""
    set sinks 0
    set macro_pins 0
    foreach pin $candidates {
      set arrival [late_arrival ${mode}_slow $pin $clock]
      if {$arrival eq ""} {
        continue
      }
      incr sinks
      if {[string match $macro_masters [get_property [get_property $pin instance] ref_name]]} {
        incr macro_pins
      }
      if {$early eq "" || $arrival < [lindex $early 0]} {
        set early [list $arrival [get_full_name $pin]]
      }
      if {$late eq "" || $arrival > [lindex $late 0]} {
        set late [list $arrival [get_full_name $pin]]
      }
    }
    if {$sinks == 0} {
      error "no sink of $clock in $mode mode"
    }
    set insertion [lindex $late 0]
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]

    puts $report "mode $mode"
    puts $report [format "  sinks %d, of them SRAM clock pins %d" $sinks $macro_pins]
    puts $report [format "  insertion %.3f ns at %s" $insertion [lindex $late 1]]
    puts $report [format "  earliest %.3f ns at %s" [lindex $early 0] [lindex $early 1]]
    puts $report [format "  skew %.3f ns" $skew]
    if {$insertion > $insertion_limit} {
      lappend misses [format "%s: insertion %.3f ns over %.1f ns" $mode $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "%s: skew %.3f ns over %.1f ns" $mode $skew $skew_limit]
    }
  }
} message]} {
  close $report
  fail_to_run $message
}

foreach miss $misses {
  puts $report "CLOCK-TREE FAIL: $miss"
}
if {[llength $misses] == 0} {
  puts $report "CLOCK-TREE PASS"
}
close $report
set text [open $report_file]
puts [read $text]
close $text
exit [expr {[llength $misses] > 0 ? 1 : 0}]
