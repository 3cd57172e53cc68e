source flow/settings.tcl
set view $::env(BUDGET_VIEW)
set report_file $::env(BUDGET_REPORT)
set ports $::env(BUDGET_PORTS)
set_thread_count $threads

# DESIGN
# Flat: the routed database with the slow libraries and SPEF. View: one instance of the die's
# Liberty cell in a top of its own, with the same port names.
if {$view eq ""} {
  foreach lib $slow_libs {
    read_liberty $platform_dir/lib/$lib.lib
  }
  read_db $::env(BUDGET_DB)
  read_spef $::env(BUDGET_SPEF)
} else {
  read_liberty $view
  set netlist [open $::env(BUDGET_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $names] == 0} {
    error "no ports in $::env(BUDGET_NETLIST)"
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

# BUDGETS
# The worst slack of the paths from each input or to each output, late and early.
set report [open $report_file w]
foreach port $ports {
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "no port $port"
  }
  set direction [get_property $object direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $report "$port\t$direction\t$delay\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    set inner [expr {$side eq "-from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    puts $report [format "%s\t%s\t%s\t%.3f\t%s" $port $direction $delay [get_property $end slack] [get_full_name $inner]]
  }
}
close $report
