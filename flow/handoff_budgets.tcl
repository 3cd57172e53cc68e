source flow/settings.tcl
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set view $::env(BUDGET_VIEW)
set report_file $::env(BUDGET_REPORT)
set_thread_count $threads

# CORNER
# One corner a session. With two loaded, every cell takes its delays from the one read last.
set typ_libs {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C}
set corner_libs [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "no libraries for corner $corner"
}

# PORTS
# The hand-off netlist's signal ports, bit by bit.
set netlist [open $::env(BUDGET_NETLIST)]
set declarations {}
set names {}
set bits [dict create input {} output {}]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range high low name]} {
    lappend declarations " $direction $range$name;"
    lappend names $name
    if {$range eq ""} {
      dict lappend bits $direction $name
    } else {
      for {set index $high} {$index >= $low} {incr index -1} {
        dict lappend bits $direction "$name\[$index\]"
      }
    }
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  error "no ports in $::env(BUDGET_NETLIST)"
}

# DESIGN
# Flat: the routed database with the corner's libraries and SPEF. View: one instance of the
# die's Liberty cell of that corner and mode in a top of its own, with the same port names.
if {$view eq ""} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $platform_dir/lib/$lib.lib
  }
  read_db $::env(BUDGET_DB)
  read_spef $::env(BUDGET_SPEF)
} else {
  read_liberty $view
  if {[llength [get_libs -quiet $::env(BUDGET_LIBRARY)]] != 1} {
    error "$view is not the view $::env(BUDGET_LIBRARY) of $mode mode at $corner"
  }
  set top_file [file rootname $report_file]_top.v
  set out [open $top_file w]
  puts $out "module ${top}_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out " $top u_die ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top_file
  link_design ${top}_top
}
read_sdc $::env(BUDGET_SDC)

# The mode's clock ports carry no budget of their own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach direction {input output} {
  foreach port [lsort -dictionary [dict get $bits $direction]] {
    if {$port ni $clock_ports} {
      lappend ports $port
    }
  }
}

# BUDGETS
# The worst slack of the paths from each input or to each output, late and early, then the same
# for each clock that captures from the input or launches to the output, which gives every arc
# of the view its own row. The last field names the clock that captures the path's end (or
# launches its start, for an output), and is - where there is none: a path bounded by
# set_max_delay alone can end at a pin that case analysis cuts off, which no arc can carry.
proc budget_row {report mode corner port direction delay clock ends} {
  if {[llength $ends] == 0} {
    puts $report "$mode\t$corner\t$port\t$direction\t$delay\t$clock\t-\t-\t-"
    return
  }
  set end [lindex $ends 0]
  if {$direction eq "input"} {
    set inner [get_property $end endpoint]
    set end_clock [get_property $end endpoint_clock]
  } else {
    set inner [get_property $end startpoint]
    set end_clock [get_property $end startpoint_clock]
  }
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $report [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $mode $corner $port $direction $delay $clock \
    [get_property $end slack] [get_full_name $inner] $end_clock]
}

set report [open $report_file w]
foreach port $ports {
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "no port $port"
  }
  set direction [get_property $object direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    budget_row $report $mode $corner $port $direction $delay - \
      [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -sort_by_slack]
    foreach clock [all_clocks] {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $object -to $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -from $clock -to $object -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      budget_row $report $mode $corner $port $direction $delay [get_name $clock] $ends
    }
  }
}
close $report
puts "budgets: [llength $ports] ports, clocks [lsort $clock_ports] left out"
