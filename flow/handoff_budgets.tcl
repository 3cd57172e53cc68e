source flow/settings.tcl
set corner $::env(BUDGET_CORNER)
set view $::env(BUDGET_VIEW)
set report_file $::env(BUDGET_REPORT)
set ports $::env(BUDGET_PORTS)
set_thread_count $threads

# CORNER
# One corner a session. With two loaded, every cell takes its delays from the one read last.
set typ_libs {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C}
set corner_libs [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "no libraries for corner $corner"
}

# DESIGN
# Flat: the routed database with the corner's libraries and SPEF. View: one instance of the
# die's Liberty cell of that corner in a top of its own, with the same port names.
if {$view eq ""} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $platform_dir/lib/$lib.lib
  }
  read_db $::env(BUDGET_DB)
  read_spef $::env(BUDGET_SPEF)
} else {
  read_liberty $view
  if {[llength [get_libs -quiet ${top}_$corner]] != 1} {
    error "$view is not the view of $corner"
  }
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
      puts $report "$corner\t$port\t$direction\t$delay\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    set inner [expr {$side eq "-from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%s" $corner $port $direction $delay [get_property $end slack] \
      [get_full_name $inner]]
  }
}
close $report
