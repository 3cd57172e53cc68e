source scripts/power_design.tcl

foreach name {POWER_SPEF POWER_VCD IR_DIR} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set ir_dir $::env(IR_DIR)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "power_tb/dut"}]
set power_scale 1.25
set limit_pct 2.0
set supply_pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set only_pads [expr {[info exists ::env(IR_PADS)] ? $::env(IR_PADS) : ""}]   ;# empty: every supply pad
file mkdir $ir_dir

# FULL-SEARCH ACTIVITY
read_activity $::env(POWER_SPEF) $::env(POWER_VCD) $scope

# SCALED INSTANCE POWER
# Every instance draws 1.25 times its full-search power. The pad cells' own current is left
# out, as the sign-off's drop check leaves it out. The grid tool takes instance names as the
# database writes them, with brackets escaped.
set scene [sta::cmd_scene]
set cell_power 0.0
set pad_power 0.0
if {[catch {
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
      set pad_power [expr {$pad_power + $power}]
      set_pdnsim_inst_power -inst $name -power 0.0
    } elseif {$power > 0.0} {
      set cell_power [expr {$cell_power + $power}]
      set_pdnsim_inst_power -inst $name -power [expr {$power_scale * $power}]
    }
  }
} message]} {
  fail_to_run "cannot set the instance powers: $message"
}
set scaled_power [expr {$power_scale * $cell_power}]
puts [format "power: full search %.3f mW without pads (pads %.3f mW, left out), scaled by %.2f to %.3f mW, %.2f mA at %.2f V" \
  [expr {1e3 * $cell_power}] [expr {1e3 * $pad_power}] $power_scale [expr {1e3 * $scaled_power}] \
  [expr {1e3 * $scaled_power / $supply_voltage}] $supply_voltage]
if {$cell_power <= 0.0} {
  fail_to_run "the full-search dump gives no power"
}

# SOURCES AND DROP
# Each net is fed at the bond pads of its supply pads, the pins of the net on the top layer. A
# source sits on the pin that lies nearest to its pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
foreach {net_name pad_master} $supply_pads {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail_to_run "no net $net_name"
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend ports $box
      }
    }
  }
  set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set source_file $ir_dir/$net_name.sources
  set sources [open $source_file w]
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    if {$only_pads ne "" && [lsearch -exact $only_pads [$inst getName]] < 0} {
      continue
    }
    set pad_box [$inst getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0}]
    set nearest ""
    set nearest_distance 1e30
    foreach box $ports {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
      if {$distance < $nearest_distance} {
        set nearest $box
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || $nearest_distance > 200.0 * $dbu} {
      fail_to_run "no pin of $net_name within 200 um of [$inst getName]"
    }
    set size [expr {min([$nearest getDX], [$nearest getDY]) / double($dbu)}]
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" \
      [expr {([$nearest xMin] + [$nearest xMax]) / 2.0 / $dbu}] \
      [expr {([$nearest yMin] + [$nearest yMax]) / 2.0 / $dbu}] $size $voltage]
    lappend pads [$inst getName]
  }
  close $sources
  if {[llength $pads] == 0} {
    fail_to_run "no $pad_master pad feeds $net_name"
  }

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::redirectStringBegin
  set failed [catch {
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $ir_dir/$net_name.voltage.csv \
      -error_file $ir_dir/$net_name.errors.rpt
  } message]
  set grid_report [utl::redirectStringEnd]
  set report [open $ir_dir/$net_name.rpt w]
  puts $report "sources [join $pads {, }]"
  puts $report $grid_report
  close $report
  if {$failed} {
    fail_to_run "analyze_power_grid on $net_name: $message\n$grid_report"
  }
  if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) *V} $grid_report -> drop]} {
    fail_to_run "no worst-case drop in the report of $net_name:\n$grid_report"
  }
  set drop_pct [expr {100.0 * abs($drop) / $supply_voltage}]
  puts [format "power: %s worst drop %.2f mV (%.3f%%), limit %.1f%%, fed at %s" \
    $net_name [expr {1e3 * abs($drop)}] $drop_pct $limit_pct [join $pads {, }]]
  if {$drop_pct > $limit_pct} {
    lappend misses [format "%s drops %.3f%% at %.2f times full-search power, above %.1f%%" \
      $net_name $drop_pct $power_scale $limit_pct]
  }
}

# RESULT
foreach miss $misses {
  puts "IR-SCALED FAIL: $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts "IR-SCALED PASS: VDD and VSS within $limit_pct% at $power_scale times full-search power"
