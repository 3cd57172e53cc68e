source scripts/power_design.tcl

foreach name {POWER_SPEF POWER_VCD POWER_UNIT_TABLE POWER_UNITS POWER_WINDOW_REPORT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set vcd_file $::env(POWER_VCD)
set table_file $::env(POWER_UNIT_TABLE)
set window_report $::env(POWER_WINDOW_REPORT)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "power_tb/dut"}]
set groups {Sequential Combinational Clock Macro Pad}
set widths {Sequential 11 Combinational 13 Clock 9 Macro 9 Pad 9}

# Returns the total power of each group and of the design from the text of report_power.
proc power_table {text source} {
  set number {([-+0-9.eE]+)}
  set powers [dict create]
  foreach name [concat $::groups Total] {
    if {![regexp -line "^$name\\s+$number\\s+$number\\s+$number\\s+$number\\s" $text -> \
            internal switching leakage total]} {
      fail_to_run "$source has no line '$name' in its power table"
    }
    dict set powers $name $total
  }
  return $powers
}

# A Tcl error would end the run with exit 1, which is kept for a missed check.
if {[catch {
  # UNIT TABLE
  if {[catch {open $table_file} channel]} {
    fail_to_run "cannot read $table_file"
  }
  set table {}
  set line_number 0
  foreach line [split [read $channel] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)$} $line -> unit pattern] || [catch {regexp -- $pattern ""}]} {
      fail_to_run "unparsed line $line_number of $table_file: $line"
    }
    if {[dict exists $table $unit]} {
      fail_to_run "unit $unit appears twice in $table_file"
    }
    lappend table $unit $pattern
  }
  close $channel
  if {![dict exists $table clocks]} {
    fail_to_run "$table_file has no unit clocks for the clock tree cells"
  }

  # ACTIVITY
  lassign [read_activity $::env(POWER_SPEF) $vcd_file $scope] annotated total_pins

  # REPORTED POWER
  sta::redirect_string_begin
  report_power -digits 6
  set reported [power_table [sta::redirect_string_end] "the power report of this run"]
  if {[catch {open $window_report} channel]} {
    fail_to_run "cannot read $window_report"
  }
  set window_powers [power_table [read $channel] $window_report]
  close $channel

  # INSTANCES
  # A standard cell whose every output carries a clock is a clock tree cell, whatever its name. The
  # power tool puts the same cells in its clock group.
  set registers [dict create]
  foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
  }
  set scene [sta::cmd_scene]
  set masters [dict create]
  set power [dict create]
  set count [dict create]
  set unplaced {}
  set doubled {}
  set tree_cells [dict create]
  foreach {unit pattern} $table {
    dict set count $unit 0
    foreach group $groups {
      dict set power $unit $group 0.0
    }
  }
  set instances [get_cells *]
  foreach instance $instances {
    set name [get_full_name $instance]
    set matches {}
    foreach {unit pattern} $table {
      if {[regexp -- $pattern $name]} {
        lappend matches $unit
      }
    }
    if {[llength $matches] == 0} {
      lappend unplaced $name
      continue
    }
    if {[llength $matches] > 1} {
      lappend doubled "$name ([join $matches {, }])"
      continue
    }
    set unit [lindex $matches 0]

    set master [[sta::sta_to_db_inst $instance] getMaster]
    set master_name [$master getName]
    if {![dict exists $masters $master_name]} {
      set lib_cell [$instance liberty_cell]
      if {$lib_cell eq "NULL" || $lib_cell eq ""} {
        set kind none
      } elseif {[get_property $lib_cell is_memory]} {
        set kind Macro
      } elseif {[$master isPad]} {
        set kind Pad
      } else {
        set kind cell
      }
      dict set masters $master_name $kind
    }
    set kind [dict get $masters $master_name]
    dict incr count $unit
    if {$kind eq "none"} {
      continue
    }

    set group $kind
    if {$kind eq "cell"} {
      set outputs 0
      set clocked 0
      foreach pin [get_pins -quiet -of_objects $instance] {
        if {[sta::pin_direction $pin] in {output tristate bidirect}} {
          incr outputs
          incr clocked [sta::is_clock $pin]
        }
      }
      if {$outputs > 0 && $clocked == $outputs} {
        set group Clock
        if {$unit ne "clocks"} {
          dict incr tree_cells $unit
          dict incr count $unit -1
          dict incr count clocks
          set unit clocks
        }
      } elseif {[dict exists $registers $name]} {
        set group Sequential
      } else {
        set group Combinational
      }
    }
    set instance_total [lindex [sta::instance_power $instance $scene] 3]
    dict set power $unit $group [expr {[dict get $power $unit $group] + $instance_total}]
  }

  # TABLE
  set lines {}
  lappend lines "dump $vcd_file" "parasitics $::env(POWER_SPEF)" "annotated pins $annotated of $total_pins" \
    "unit table $table_file" ""
  lappend lines [format "%-15s %9s %11s %13s %9s %9s %9s %10s %6s" unit instances sequential \
    combinational clock macro pad "total uW" share]
  set reported_total [dict get $reported Total]
  set unit_sum 0.0
  set group_sums [dict create]
  foreach group $groups {
    dict set group_sums $group 0.0
  }
  foreach {unit pattern} $table {
    set row [format "%-15s %9d" $unit [dict get $count $unit]]
    set unit_total 0.0
    foreach group $groups {
      set value [dict get $power $unit $group]
      append row [format " %*.1f" [dict get $widths $group] [expr {1e6 * $value}]]
      set unit_total [expr {$unit_total + $value}]
      dict set group_sums $group [expr {[dict get $group_sums $group] + $value}]
    }
    set unit_sum [expr {$unit_sum + $unit_total}]
    append row [format " %10.1f %5.1f%%" [expr {1e6 * $unit_total}] \
      [expr {100.0 * $unit_total / max($reported_total, 1e-30)}]]
    lappend lines $row
  }
  foreach {label powers} [list "sum of units" [dict merge $group_sums [dict create Total $unit_sum]] \
                               "reported" $reported] {
    set row [format "%-25s" $label]
    foreach group $groups {
      append row [format " %*.1f" [dict get $widths $group] [expr {1e6 * [dict get $powers $group]}]]
    }
    append row [format " %10.1f" [expr {1e6 * [dict get $powers Total]}]]
    lappend lines $row
  }
  set moved {}
  dict for {unit number} $tree_cells {
    lappend moved "$number from $unit"
  }
  lappend lines "" "clock tree cells placed in clocks by the nets they drive: [join $moved {, }]"

  # CHECKS
  # The power tool adds the instance powers in single precision, so the units are held to its totals
  # within 0.01%. The report of the power-ratio run is held to its own six significant digits.
  set misses {}
  if {[llength $unplaced] > 0} {
    lappend misses "[llength $unplaced] instances in no unit, such as [join [lrange $unplaced 0 4] {, }]"
  }
  if {[llength $doubled] > 0} {
    lappend misses "[llength $doubled] instances in two units or more, such as [join [lrange $doubled 0 4] {; }]"
  }
  foreach {unit pattern} $table {
    if {[dict get $count $unit] == 0} {
      lappend misses "unit $unit holds no instance"
    }
  }
  set tolerance [expr {1e-4 * abs($reported_total)}]
  if {abs($unit_sum - $reported_total) > $tolerance} {
    lappend misses [format "units add up to %.7e W, the reported total is %.7e W" $unit_sum $reported_total]
  }
  foreach group $groups {
    if {abs([dict get $group_sums $group] - [dict get $reported $group]) > $tolerance} {
      lappend misses [format "%s power of the units adds up to %.7e W, the report gives %.7e W" \
        $group [dict get $group_sums $group] [dict get $reported $group]]
    }
  }
  set window_total [dict get $window_powers Total]
  if {abs($window_total - $reported_total) > 1e-5 * abs($reported_total)} {
    lappend misses [format "the total of %s is %.5e W, this run reports %.5e W" $window_report $window_total \
      $reported_total]
  }
  foreach miss $misses {
    lappend lines "POWER-UNITS FAIL: $miss"
  }
  if {[llength $misses] == 0} {
    lappend lines [format "POWER-UNITS PASS: %d units, %d instances, units add up to %.1f uW of %.1f uW reported" \
      [expr {[llength $table] / 2}] [llength $instances] [expr {1e6 * $unit_sum}] [expr {1e6 * $reported_total}]]
  }

  set channel [open $::env(POWER_UNITS) w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $misses] > 0} {
    exit 1
  }
} message]} {
  fail_to_run "the unit check stopped: $message"
}
