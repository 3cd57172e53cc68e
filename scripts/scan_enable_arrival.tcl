# Exit 1 is a pin that scan_en misses or a tree that fails a check, and 2 a check that could not run.
proc fail_to_run {message} {
  puts "SCAN-ENABLE ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR SCAN_ENABLE_DB SCAN_ENABLE_PARASITICS SCAN_ENABLE_REPORT SCAN_ENABLE_FUNC_PERIOD} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set database $::env(SCAN_ENABLE_DB)
set parasitics $::env(SCAN_ENABLE_PARASITICS)
set report_file $::env(SCAN_ENABLE_REPORT)
set func_period $::env(SCAN_ENABLE_FUNC_PERIOD)
set corner [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : "slow"}]
set base_sdc constraints/capture.sdc
set free_sdc [file rootname $report_file]_capture.sdc
set clock core_clk
set classes {
  "scan flops" sg13g2_sdf*
  "clock gates" sg13g2_slgcp_1
}

# CORNERS
# One corner a session, because the timer mixes the corners of one session in some latencies.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
    RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  fail_to_run "no corner $corner"
}
foreach file [list $database $parasitics $base_sdc] {
  if {![file readable $file]} {
    fail_to_run "cannot read $file"
  }
}

# CONSTRAINTS
# Every mode holds scan_en by case analysis, so the timer gives its tree no arrival at all. The
# copy read here drops that line from the capture constraints and keeps the rest. Freed of it,
# shift and capture constrain alike.
set text [open $base_sdc]
set lines [split [read $text] \n]
close $text
set held [lsearch -all -regexp $lines {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]}]
if {[llength $held] != 1} {
  fail_to_run "expected one case analysis on scan_en in $base_sdc, found [llength $held]"
}
file mkdir [file dirname $free_sdc]
set text [open $free_sdc w]
puts $text [join [lreplace $lines [lindex $held 0] [lindex $held 0]] \n]
close $text

# DESIGN
if {[catch {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $platform_dir/lib/$lib.lib
  }
  read_db $database
  read_sdc $free_sdc
  set_propagated_clock [all_clocks]

  # The tester's scan_en edge starts with the rising core_clk edge at the pads, so that each
  # slack reads as the tester's margin, setup against the next edge and hold against this one.
  set_input_delay -clock $clock -max 0.0 [get_ports scan_en]
  set_input_delay -clock $clock -min 0.0 [get_ports scan_en]
  read_spef $parasitics
} message]} {
  fail_to_run $message
}

proc ns {seconds} {
  return [expr {1e9 * $seconds}]
}

proc extreme {values pick} {
  set best ""
  dict for {pin value} $values {
    if {$best eq "" || ($pick eq "max" ? $value > [lindex $best 0] : $value < [lindex $best 0])} {
      set best [list $value $pin]
    }
  }
  return $best
}

set report [open $report_file w]
set misses {}
if {[catch {
  # PAD AND TREE
  set pad ""
  foreach cell [get_cells -of_objects [get_nets -of_objects [get_ports scan_en]]] {
    if {[get_pins -quiet -of_objects $cell -filter "name == p2c"] ne ""} {
      set pad $cell
    }
  }
  if {$pad eq ""} {
    error "no input pad cell on scan_en"
  }
  set pad_name [get_full_name $pad]
  set pad_out [get_pins $pad_name/p2c]
  set period [get_property [get_clocks $clock] period]

  set patterns [lmap {name pattern} $classes {set pattern}]
  set drivers [list $pad_out]
  foreach cell [get_fanout -from $pad_out -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || $name eq $pad_name} {
      continue
    }
    set master [get_property $cell ref_name]
    if {1 in [lmap pattern $patterns {string match $pattern $master}]} {
      continue
    }
    lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  set driver_names [lmap pin $drivers {get_full_name $pin}]

  # Drivers that the SPEF leaves bare would be timed with pin loads alone.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare [lmap line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {[string map {\\ {}} $name] ni $driver_names} continue
    set name
  }]

  set loads [lmap pin [get_fanout -from $pad_out -endpoints_only] {get_full_name $pin}]

  puts $report "scan_en at the $corner corner"
  puts $report "database: $database"
  puts $report "parasitics: $parasitics"
  puts $report "constraints: $free_sdc, $base_sdc without the case analysis on scan_en"
  puts $report [format "test period: %.3f ns" $period]
  puts $report [format "func period: %.3f ns" $func_period]
  puts $report "pad cell: $pad_name ([get_property $pad ref_name])"
  puts $report [format "tree: %d drivers, %d without parasitics" [llength $drivers] [llength $bare]]
  set plain_gates [lmap cell [get_cells -quiet -filter "ref_name =~ sg13g2_lgcp*" *] {get_full_name $cell}]
  puts $report "gates without a test pin: [expr {[llength $plain_gates] ? [join [lrange $plain_gates 0 9] { }] : {none}}]"
  if {[llength $plain_gates] > 0} {
    lappend misses [format "%d clock gates without a test pin, first %s" [llength $plain_gates] [lindex $plain_gates 0]]
  }
  foreach name $bare {
    lappend misses "$name drives the scan_en tree without parasitics"
  }

  # PINS
  # A path end from scan_en to each SCE pin, late and early, read out at once because the next
  # search frees the ends of the last.
  set all_pins {}
  foreach {class pattern} $classes {
    set cells [get_cells -quiet -filter "ref_name =~ $pattern" *]
    set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == SCE"]
    set names [lmap pin $pins {get_full_name $pin}]
    lappend all_pins {*}$names
    set found {}
    if {[llength $pins] > 0} {
      foreach side {max min} {
        set ends [sta::find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
          -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
        foreach end $ends {
          set pin [get_full_name [[$end vertex] pin]]
          set clock_arrival [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
          dict set found $pin $side [list [ns [$end data_arrival_time]] [ns $clock_arrival] \
            [ns [$end margin]] [ns [$end slack]] \
            [ns [expr {abs([$end data_required_time] - [$end target_clk_arrival] \
              + ($side eq "max" ? [$end margin] : -[$end margin]))}]]]
        }
      }
    }

    set unreached {}
    foreach key {arrival_late clock_early setup slack_setup arrival_early clock_late hold slack_hold} {
      set $key {}
    }
    set uncertainty {max 0 min 0}
    foreach name $names {
      if {![dict exists $found $name max] || ![dict exists $found $name min]} {
        lappend unreached $name
        continue
      }
      lassign [dict get $found $name max] late clock_at margin slack margin_clock
      dict set arrival_late $name $late
      dict set clock_early $name $clock_at
      dict set setup $name $margin
      dict set slack_setup $name $slack
      dict set uncertainty max [expr {max([dict get $uncertainty max], $margin_clock)}]
      lassign [dict get $found $name min] early clock_at margin slack margin_clock
      dict set arrival_early $name $early
      dict set clock_late $name $clock_at
      dict set hold $name $margin
      dict set slack_hold $name $slack
      dict set uncertainty min [expr {max([dict get $uncertainty min], $margin_clock)}]
    }
    set reached [expr {[llength $names] - [llength $unreached]}]

    puts $report ""
    puts $report "section: $class"
    puts $report "instances: [llength $cells]"
    puts $report "pins: [llength $names]"
    puts $report "reached: $reached"
    puts $report "unreached: [expr {[llength $unreached] ? [join [lrange $unreached 0 9] { }] : {none}}]"
    if {[llength $names] != [llength $cells]} {
      lappend misses [format "%s: %d SCE pins on %d cells" $class [llength $names] [llength $cells]]
    }
    if {[llength $unreached] > 0} {
      lappend misses [format "%s: %d of %d SCE pins unreached, first %s" $class [llength $unreached] \
        [llength $names] [lindex $unreached 0]]
    }
    if {[llength $names] == 0} {
      lappend misses "$class: no SCE pins"
    }
    if {$reached == 0} {
      continue
    }

    # Figures
    # The settle time before an edge is the period less the setup slack, and the hold time
    # after it is the hold slack's opposite, each pin with its own clock and checks. The
    # bound from the extremes mixes pins and so can only be longer.
    lassign [extreme $slack_setup min] worst_setup worst_setup_pin
    lassign [extreme $slack_hold min] worst_hold worst_hold_pin
    lassign [extreme $arrival_late max] latest latest_pin
    lassign [extreme $arrival_early min] earliest earliest_pin
    lassign [extreme $clock_early min] clock_first clock_first_pin
    lassign [extreme $clock_late max] clock_last clock_last_pin
    regsub {/SCE$} $clock_first_pin {} clock_first_cell
    regsub {/SCE$} $clock_last_pin {} clock_last_cell
    set setup_range [list [lindex [extreme $setup min] 0] [lindex [extreme $setup max] 0]]
    set hold_range [list [lindex [extreme $hold min] 0] [lindex [extreme $hold max] 0]]
    set settle [expr {$period - $worst_setup}]
    set settle_bound [expr {$latest - $clock_first + [lindex $setup_range 1] + [dict get $uncertainty max]}]
    set keep [expr {-$worst_hold}]
    set keep_bound [expr {$clock_last - $earliest + [lindex $hold_range 1] + [dict get $uncertainty min]}]

    puts $report [format "scan_en late arrival: %.3f ns at %s" $latest $latest_pin]
    puts $report [format "scan_en early arrival: %.3f ns at %s" $earliest $earliest_pin]
    puts $report [format "core_clk early arrival: %.3f ns at %s" $clock_first $clock_first_cell]
    puts $report [format "core_clk late arrival: %.3f ns at %s" $clock_last $clock_last_cell]
    puts $report [format "setup time: %.3f to %.3f ns" {*}$setup_range]
    puts $report [format "hold time: %.3f to %.3f ns" {*}$hold_range]
    puts $report [format "uncertainty: %.3f ns setup, %.3f ns hold" [dict get $uncertainty max] [dict get $uncertainty min]]
    puts $report [format "setup slack at %.3f ns: %.3f ns at %s" $period $worst_setup $worst_setup_pin]
    puts $report [format "setup slack at %.3f ns: %.3f ns at %s" $func_period [expr {$func_period - $settle}] $worst_setup_pin]
    puts $report [format "hold slack: %.3f ns at %s" $worst_hold $worst_hold_pin]
    puts $report [format "settle before the edge: %.3f ns by pin, %.3f ns from the extremes" $settle $settle_bound]
    puts $report [format "hold after the edge: %.3f ns by pin, %.3f ns from the extremes" $keep $keep_bound]
  }

  # OTHER LOADS
  set others [lmap pin $loads {if {$pin in $all_pins} continue; set pin}]
  puts $report ""
  puts $report "other loads: [expr {[llength $others] ? [join [lrange $others 0 9] { }] : {none}}]"
  if {[llength $others] > 0} {
    lappend misses [format "scan_en reaches %d pins besides the SCE pins, first %s" [llength $others] [lindex $others 0]]
  }
} message]} {
  close $report
  fail_to_run $message
}

foreach miss $misses {
  puts $report "SCAN-ENABLE FAIL: $miss"
}
if {[llength $misses] == 0} {
  puts $report "SCAN-ENABLE PASS"
}
close $report
set text [open $report_file]
puts [read $text]
close $text
exit [expr {[llength $misses] > 0 ? 1 : 0}]
