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
set corner [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "slow"}]
set insertion_limit [expr {[info exists ::env(CLOCK_TREE_INSERTION_LIMIT)] ? $::env(CLOCK_TREE_INSERTION_LIMIT) : 3.5}]
set skew_limit 0.6
set late_derate 1.05                  ;# the SDC's set_timing_derate -late
set clock core_clk
set modes {func shift capture}
set macro_masters {RM_IHPSG13_1P_*}

# CORNERS
# One corner a session, because the timer mixes the corners of one session in some latencies.
# The limits hold at the slow corner, and the fast corner is reported, pulse widths aside.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
    RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
    RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  fail_to_run "no corner $corner"
}
set limits_apply [expr {$corner eq "slow"}]

# DESIGN
if {![file readable $database]} {
  fail_to_run "cannot read $database"
}
if {[catch {
  set libs [lmap lib [dict get $corner_libs $corner] {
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
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
  source $platform_dir/setRC.tcl
} message]} {
  fail_to_run $message
}

# MINIMUM PULSE WIDTH
# The Liberty tables of every clock pin, by cell, pin and pulse, indexed by the pin's transition.
if {[catch {exec python3 scripts/clock_liberty.py pulse-widths {*}$libs} text]} {
  fail_to_run "no pulse width tables: $text"
}
set pulse_tables {}
foreach line [split $text \n] {
  lassign [split $line \t] cell pin side index values
  dict set pulse_tables $cell/$pin $side [list $index $values]
}

proc table_value {index values x} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $x > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ARRIVALS
# Early and late arrival at a pin of each edge of the clock, in the mode's own scene, by the edge
# at the clock's source. A pin that the clock does not reach gets an empty list.
proc edge_arrivals {scene pin clock} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach {all source rise fall} [regexp -all -inline "\\($clock (\[\\^v\])\\) r (\\S+) f (\\S+)" $text] {
    set edge [expr {$source eq "^" ? "rise" : "fall"}]
    foreach pair [list $rise $fall] {
      lassign [split $pair :] early late
      if {$early eq "---"} {
        continue
      }
      if {[dict exists $found $edge]} {
        lassign [dict get $found $edge] other_early other_late
        set early [expr {min($early, $other_early)}]
        set late [expr {max($late, $other_late)}]
      }
      dict set found $edge [list $early $late]
    }
  }
  return $found
}

proc spread {sinks key} {
  set low ""
  set high ""
  dict for {pin value} $sinks {
    if {![dict exists $value $key]} {
      continue
    }
    set x [dict get $value $key]
    if {$low eq "" || $x < [lindex $low 0]} {
      set low [list $x $pin]
    }
    if {$high eq "" || $x > [lindex $high 0]} {
      set high [list $x $pin]
    }
  }
  return [list $low $high]
}

set report [open $report_file w]
set sink_table ""
if {[info exists ::env(CLOCK_TREE_SINKS)]} {
  set sink_table [open $::env(CLOCK_TREE_SINKS) w]
  puts $sink_table [join {mode pin cell rise_early rise_late fall_early fall_late high low high_minimum low_minimum} \t]
}
set misses {}
if {[catch {
  # SINKS
  # Every flop, latch and SRAM clock pin that the clock reaches in a mode's own scene. Clock
  # gates are no sinks.
  set candidates [all_registers -clock_pins]
  foreach macro [get_cells -quiet -filter "ref_name =~ $macro_masters" *] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "is_clock == 1"] {
      lappend candidates $pin
    }
  }
  set candidates [lsort -unique $candidates]
  set latch_pins [lmap pin [all_registers -level_sensitive -clock_pins] {get_full_name $pin}]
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

  # PAD
  set pad ""
  foreach cell [get_cells -of_objects [get_nets -of_objects [get_ports $clock]]] {
    if {[get_pins -quiet -of_objects $cell -filter "name == p2c"] ne ""} {
      set pad $cell
    }
  }
  if {$pad eq ""} {
    error "no input pad cell on $clock"
  }
  set pad_name [get_full_name $pad]
  set pad_master [get_property $pad ref_name]
  set pad_in [get_pins $pad_name/pad]
  set pad_out [get_pins $pad_name/p2c]
  sta::redirect_string_begin
  report_net -digits 6 [get_nets -of_objects $pad_out]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low_load high_load]} {
    error "no load on $pad_name/p2c"
  }
  set pad_load [expr {$high_load eq "" ? $low_load : $high_load}]

  puts $report "$clock at the $corner corner"
  puts $report "  database $database"
  puts $report "  parasitics $parasitics"
  if {$limits_apply} {
    puts $report [format "  limits: insertion %.2f ns and skew %.1f ns by the midpoint, at each edge" \
      $insertion_limit $skew_limit]
  } else {
    puts $report "  limits: none at this corner but the minimum pulse width"
  }
  puts $report [format "  pad %s (%s), transition at pad %.3f ns rising and %.3f ns falling, %.4f pF on p2c" \
    $pad_name $pad_master [get_property $pad_in slew_max_rise] [get_property $pad_in slew_max_fall] $pad_load]
  set least_low_margin ""
  set fall_path_margin ""

  foreach mode $modes {
    set scene ${mode}_$corner
    set_mode $mode
    set period [get_property [get_clocks $clock] period]
    set source [edge_arrivals $scene [get_ports $clock] $clock]
    if {![dict exists $source fall]} {
      error "no falling edge of $clock at its port in $mode mode"
    }
    set fall_edge [lindex [dict get $source fall] 0]

    # Pad cell
    set at_pad [edge_arrivals $scene $pad_in $clock]
    set at_p2c [edge_arrivals $scene $pad_out $clock]
    puts $report "mode $mode, period [format %.3f $period] ns"
    puts $report "  pad cell     at pad            at p2c            through the cell"
    foreach edge {rise fall} offset [list 0.0 $fall_edge] {
      lassign [dict get $at_pad $edge] in_early in_late
      lassign [dict get $at_p2c $edge] out_early out_late
      puts $report [format "    %-4s       %.3f to %.3f    %.3f to %.3f    %.3f to %.3f ns" $edge \
        [expr {$in_early - $offset}] [expr {$in_late - $offset}] \
        [expr {$out_early - $offset}] [expr {$out_late - $offset}] \
        [expr {$out_early - $in_early}] [expr {$out_late - $in_late}]]
      set pad_$edge [list [expr {$out_early - $offset}] [expr {$out_late - $offset}]]
    }
    set pad_distortion [expr {([lindex $pad_fall 0] + [lindex $pad_fall 1] - [lindex $pad_rise 0] - [lindex $pad_rise 1]) / 2}]
    puts $report [format "  distortion at p2c %.3f ns (early %.3f, late %.3f)" $pad_distortion \
      [expr {[lindex $pad_fall 0] - [lindex $pad_rise 0]}] [expr {[lindex $pad_fall 1] - [lindex $pad_rise 1]}]]

    # Sinks
    set sinks {}
    set latches 0
    set macro_pins 0
    foreach pin $candidates {
      set arrivals [edge_arrivals $scene $pin $clock]
      if {[dict size $arrivals] == 0} {
        continue
      }
      set name [get_full_name $pin]
      if {![dict exists $arrivals rise] || ![dict exists $arrivals fall]} {
        error "only one edge of $clock reaches $name in $mode mode"
      }
      lassign [dict get $arrivals rise] rise_early rise_late
      lassign [dict get $arrivals fall] fall_early fall_late
      set fall_early [expr {$fall_early - $fall_edge}]
      set fall_late [expr {$fall_late - $fall_edge}]
      set master [get_property [get_property $pin instance] ref_name]
      if {[string match $macro_masters $master]} {
        incr macro_pins
      } elseif {$name in $latch_pins} {
        incr latches
      }
      set high [expr {$fall_edge + $fall_early - $rise_late}]
      set low [expr {$period + $rise_early - $fall_edge - $fall_late}]
      set sink [dict create \
        rise_early $rise_early rise_late $rise_late \
        rise_mid [expr {($rise_early + $rise_late) / 2}] \
        fall_early $fall_early fall_late $fall_late \
        fall_mid [expr {($fall_early + $fall_late) / 2}] \
        high $high low $low]
      dict set sink distortion [expr {[dict get $sink fall_mid] - [dict get $sink rise_mid]}]

      # The sign-off's measure takes each flop and latch at the edge that opens it, and no SRAM.
      if {![string match $macro_masters $master]} {
        set opening [expr {$name in $latch_pins && [get_property $pin lib_pin_name] eq "GATE_N" ? "fall" : "rise"}]
        dict set sink active [dict get $sink ${opening}_mid]
      }

      # A pulse without a table in the cell's Liberty has no minimum.
      set key $master/[get_property $pin lib_pin_name]
      foreach side {high low} edge {rise fall} width [list $high $low] {
        set margin ""
        set minimum ""
        if {[dict exists $pulse_tables $key $side]} {
          lassign [dict get $pulse_tables $key $side] index values
          set minimum [table_value $index $values [get_property $pin slew_max_$edge]]
          set margin [expr {$width - $minimum}]
        }
        dict set sink ${side}_minimum $minimum
        dict set sink ${side}_margin $margin
      }
      dict set sinks $name $sink
      if {$sink_table ne ""} {
        set values [lmap key {rise_early rise_late fall_early fall_late high low high_minimum low_minimum} {
          set value [dict get $sink $key]
          expr {$value eq "" ? "-" : [format %.6f $value]}
        }]
        puts $sink_table [join [concat $mode $name $master $values] \t]
      }
    }
    if {[dict size $sinks] == 0} {
      error "no sink of $clock in $mode mode"
    }
    set count [dict size $sinks]
    puts $report [format "  sinks %d: %d flops, %d latches, %d SRAM clock pins" $count \
      [expr {$count - $latches - $macro_pins}] $latches $macro_pins]

    # Spread of each edge
    puts $report "  edge  measure            earliest                        latest                           spread"
    foreach edge {rise fall} {
      lassign [spread $sinks ${edge}_mid] low high
      set skew($edge) [expr {[lindex $high 0] - [lindex $low 0]}]
      set pairs($edge) [list [lindex $low 1] [lindex $high 1]]
      puts $report [format "  %-4s  midpoint           %.3f %-25s  %.3f %-25s  %.3f ns" $edge \
        {*}$low {*}$high $skew($edge)]
      lassign [spread $sinks ${edge}_late] low high
      puts $report [format "  %-4s  late               %.3f %-25s  %.3f %-25s  %.3f ns" $edge \
        {*}$low {*}$high [expr {[lindex $high 0] - [lindex $low 0]}]]
      set insertion($edge) $high
      set low [lindex [spread $sinks ${edge}_early] 0]
      puts $report [format "  %-4s  late minus early   %.3f %-25s  %.3f %-25s  %.3f ns" $edge \
        {*}$low {*}$high [expr {[lindex $high 0] - [lindex $low 0]}]]
    }
    lassign [spread $sinks active] low high
    puts $report [format "  both  sign-off measure   %.3f %-25s  %.3f %-25s  %.3f ns" \
      {*}$low {*}$high [expr {[lindex $high 0] - [lindex $low 0]}]]
    foreach edge {rise fall} {
      puts $report [format "  insertion, %s  %.3f ns at %s, margin %.3f ns" $edge {*}$insertion($edge) \
        [expr {$insertion_limit - [lindex $insertion($edge) 0]}]]
    }

    # Duty cycle
    lassign [spread $sinks distortion] low high
    puts $report [format "  distortion at the sinks %.3f ns at %s to %.3f ns at %s" {*}$low {*}$high]
    foreach side {high low} {
      set shortest [lindex [spread $sinks $side] 0]
      set narrowest ""
      dict for {pin sink} $sinks {
        set margin [dict get $sink ${side}_margin]
        if {$margin ne "" && ($narrowest eq "" || $margin < [lindex $narrowest 0])} {
          set narrowest [list $margin $pin [dict get $sink $side] [dict get $sink ${side}_minimum]]
        }
      }
      set minimum [dict get $sinks [lindex $shortest 1] ${side}_minimum]
      puts $report [format "  shortest %-4s %.3f ns at %s, minimum pulse width %s" $side {*}$shortest \
        [expr {$minimum eq "" ? "none" : [format "%.3f ns" $minimum]}]]
      if {$narrowest eq ""} {
        continue
      }
      lassign $narrowest margin pin width minimum
      puts $report [format "  least %-4s margin %.3f ns at %s, %.3f ns against %.3f ns" $side $margin $pin $width $minimum]
      set label [expr {$limits_apply ? $mode : "$mode at the $corner corner"}]
      if {$margin < 0} {
        lappend misses [format "%s: %s pulse %.3f ns under %.3f ns at %s" $label $side $width $minimum $pin]
      }
      if {$side eq "low" && ($least_low_margin eq "" || $margin < [lindex $least_low_margin 0])} {
        set least_low_margin [list $margin $mode $pin]
      }
    }

    # Paths on the falling edge
    # A later fall takes its delay from the setup slack of the paths that it launches and
    # from the hold slack of those that it captures.
    set fall_paths ""
    foreach {side option} {max -fall_from min -fall_to} {
      foreach path [sta::find_timing_paths $option [get_clocks $clock] -path_delay $side \
          -group_path_count 1 -scenes [sta::find_scene $scene]] {
        set slack [expr {1e9 * [$path slack]}]
        if {$fall_paths eq "" || $slack < [lindex $fall_paths 0]} {
          set fall_paths [list $slack [get_full_name [$path pin]] [dict get {max setup min hold} $side]]
        }
      }
    }
    if {$fall_paths eq ""} {
      puts $report "  no path starts or ends on the falling edge"
    } else {
      puts $report [format "  falling edge paths, least slack %.3f ns at %s (%s)" {*}$fall_paths]
      if {$fall_path_margin eq "" || [lindex $fall_paths 0] < [lindex $fall_path_margin 0]} {
        set fall_path_margin [list [lindex $fall_paths 0] $mode [lindex $fall_paths 1]]
      }
    }

    if {$limits_apply} {
      foreach edge {rise fall} name {rising falling} {
        if {[lindex $insertion($edge) 0] > $insertion_limit} {
          lappend misses [format "%s: insertion %.3f ns over %.2f ns, %s edge, at %s" $mode \
            [lindex $insertion($edge) 0] $insertion_limit $name [lindex $insertion($edge) 1]]
        }
        if {$skew($edge) > $skew_limit} {
          lappend misses [format "%s: skew %.3f ns over %.1f ns, %s edge, %s to %s" $mode \
            $skew($edge) $skew_limit $name {*}$pairs($edge)]
        }
      }
    }
  }

  # BOARD EDGE RATE
  # A slower edge at the pad delays the fall through the pad cell alone, so the Liberty table
  # of that cell gives the largest transition that the margins above can take.
  if {$least_low_margin eq ""} {
    error "no sink with a minimum low pulse width"
  }
  set margins [list "low pulse in [lindex $least_low_margin 1] at [lindex $least_low_margin 2]=[lindex $least_low_margin 0]"]
  if {$fall_path_margin ne ""} {
    lappend margins "falling edge path in [lindex $fall_path_margin 1] to [lindex $fall_path_margin 2]=[lindex $fall_path_margin 0]"
  }
  set io_lib [lsearch -inline $libs *_io_*]
  if {[catch {exec python3 scripts/clock_liberty.py edge-rate $io_lib --cell $pad_master --pin p2c \
      --related-pin pad --load $pad_load --transition [get_property $pad_in slew_max_fall] \
      --derate $late_derate {*}[concat {*}[lmap margin $margins {list --margin $margin}]]} text]} {
    error "no board edge rate: $text"
  }
  puts $report "board edge rate"
  puts $report $text
} message]} {
  close $report
  fail_to_run $message
}
if {$sink_table ne ""} {
  close $sink_table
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
