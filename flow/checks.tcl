source flow/settings.tcl
set stage_input $build_dir/5_place.odb

# UNMATCHED NAMES
# Every object query of the constraints is counted while they are read again.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [original_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
source flow/setup.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename original_$command $command
}

set report [open $build_dir/reports/flow_checks_$mode.rpt w]
puts $report "unmatched_constraints [llength $unmatched]"
foreach item $unmatched {
  puts "check: no match for $item"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
# An endpoint that only a set_max_delay from an asynchronous input reaches is bounded all the same.
set unconstrained 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {![string match "  *" $line] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    continue
  }
  incr unconstrained
  puts "check: $name is unconstrained"
}
puts $report "unconstrained_endpoints $unconstrained"

# MACROS
# Inside the core, on the manufacturing grid, fixed, in a plain orientation, and clear of
# every other macro and pad.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set illegal 0
set macros {}
set pad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isPad]} {
    lappend pad_cells $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other [concat $macros $pad_cells] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems] > 0} {
    incr illegal
    puts "check: [$inst getName] [join $problems {, }]"
  }
}
puts $report "macros [llength $macros]"
puts $report "illegal_macros $illegal"

# SUPPLIES
# Every supply pin on a supply net, and both grids connected from the pads.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_supply
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
puts $report "unconnected_supply_pins $open_supply"
foreach net {VDD VSS} {
  set state [expr {[catch {check_power_grid -net $net}] ? "open" : "connected"}]
  puts $report "grid_$net $state"
}
close $report
