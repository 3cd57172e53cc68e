# Exit 1 is a missed limit and 2 a check that could not run.
proc fail_to_run {message} {
  puts "POWER ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR POWER_DEF THREADS IR_POWER IR_DIR} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set ir_dir $::env(IR_DIR)
set power_scale 1.25
set limit_pct 2.0
set supply_voltage 1.2
set current_tolerance 0.01
set supply_pads {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss}
set only_pads [expr {[info exists ::env(IR_PADS)] ? $::env(IR_PADS) : ""}]   ;# empty: every supply pad
set below [expr {[info exists ::env(IR_BELOW)] ? $::env(IR_BELOW) : ""}]      ;# net and percent, drop must stay under
set_thread_count $::env(THREADS)
file mkdir $ir_dir

# ROUTED DESIGN
# No Liberty is read here. With timing views and activity loaded, the grid tool adds the power
# that it computes itself to the power set below, and the grid carries both.
set lefs {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist}
if {[catch {
  foreach lef $lefs {
    read_lef $platform_dir/lef/$lef.lef
  }
  read_def $::env(POWER_DEF)
} message]} {
  fail_to_run "cannot load the routed design: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $only_pads {
  if {[$block findInst $name] eq "NULL"} {
    fail_to_run "no pad $name"
  }
}

# SCALED INSTANCE POWER
# Every instance draws 1.25 times its full-search power. The pad cells' own current is left
# out, as the sign-off's drop check leaves it out.
set cell_power 0.0
set pad_power 0.0
set count 0
set rows 0
if {[catch {
  set table [open $::env(IR_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    incr rows
    lassign [split $line \t] name master power
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string is double -strict $power]} {
      error "unknown instance or power in: $line"
    }
    if {[string match sg13g2_IOPad* $master]} {
      set pad_power [expr {$pad_power + $power}]
    } elseif {$power > 0.0} {
      set cell_power [expr {$cell_power + $power}]
      set_pdnsim_inst_power -inst $name -power [expr {$power_scale * $power}]
      incr count
    }
  }
  close $table
} message]} {
  fail_to_run "cannot set the instance powers from $::env(IR_POWER): $message"
}

# A table from another layout would leave instances without power.
if {$rows != [llength [$block getInsts]]} {
  fail_to_run "$::env(IR_POWER) holds $rows instances and the layout [llength [$block getInsts]]"
}
if {$cell_power <= 0.0} {
  fail_to_run "$::env(IR_POWER) gives no power"
}
set scaled_current [expr {$power_scale * $cell_power / $supply_voltage}]
puts [format "power: full search %.3f mW in %d instances without pads (pads %.3f mW, left out), scaled by %.2f to %.3f mW, %.2f mA at %.2f V" \
  [expr {1e3 * $cell_power}] $count [expr {1e3 * $pad_power}] $power_scale [expr {1e3 * $power_scale * $cell_power}] \
  [expr {1e3 * $scaled_current}] $supply_voltage]

# CURRENT INTO THE GRID
# Sums the segments of the grid tool's current file that leave the feed boxes, a dict of
# layer name to boxes in um.
proc feed_current {current_file boxes} {
  set inside {{boxes layer x y} {
    if {![dict exists $boxes $layer]} { return 0 }
    foreach box [dict get $boxes $layer] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
  }}
  set stream [open $current_file]
  gets $stream
  set amps 0.0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {[apply $inside $boxes $layer0 $x0 $y0] != [apply $inside $boxes $layer1 $x1 $y1]} {
      set amps [expr {$amps + abs($current)}]
    }
  }
  close $stream
  return $amps
}

# Returns the worst drop in volts and the instance and place where it lies.
proc worst_drop {voltage_file reference} {
  set stream [open $voltage_file]
  gets $stream
  set worst {-1.0 "" 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($reference - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
  }
  close $stream
  if {[lindex $worst 0] < 0.0} {
    error "no node in $voltage_file"
  }
  return $worst
}

# PAD RING EDGE
# The inner edge of the pad ring is the box inside every pad cell. A grid segment that crosses
# it carries current between the pad ring and the core ring, and it belongs to the pad whose
# cell it leaves, if any.
set die [$block getDieArea]
set core [$block getCoreArea]
set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign $inner x0 y0 x1 y1
  if {[$box yMin] >= [$core yMax]} {
    set y1 [expr {min($y1, [$box yMin])}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set y0 [expr {max($y0, [$box yMax])}]
  } elseif {[$box xMin] >= [$core xMax]} {
    set x1 [expr {min($x1, [$box xMin])}]
  } elseif {[$box xMax] <= [$core xMin]} {
    set x0 [expr {max($x0, [$box xMax])}]
  }
  set inner [list $x0 $y0 $x1 $y1]
}
set inner [lmap value $inner {expr {$value / double($dbu)}}]

# Returns a dict of pad name (or "other") to the current in A that crosses the pad ring's inner
# edge through it, and the total under "total". The grid tool writes unsigned currents.
proc edge_currents {current_file inner pad_boxes} {
  lassign $inner x0 y0 x1 y1
  set currents [dict create total 0.0 other 0.0]
  dict for {pad box} $pad_boxes {
    dict set currents $pad 0.0
  }
  set stream [open $current_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 ax ay layer1 bx by current
    set a_in [expr {$ax > $x0 && $ax < $x1 && $ay > $y0 && $ay < $y1}]
    set b_in [expr {$bx > $x0 && $bx < $x1 && $by > $y0 && $by < $y1}]
    if {$a_in == $b_in} {
      continue
    }
    lassign [expr {$a_in ? [list $bx $by] : [list $ax $ay]}] px py
    set owner other
    dict for {pad box} $pad_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
        set owner $pad
        break
      }
    }
    dict set currents $owner [expr {[dict get $currents $owner] + abs($current)}]
    dict set currents total [expr {[dict get $currents total] + abs($current)}]
  }
  close $stream
  return $currents
}

# FEED
# Each supply pad delivers its current at its core-side supply pins, the rails that run through
# every cell of the pad ring. The pins of the chosen pads become the only pins of the net, so
# the bond pads feed nothing, and the database is never written. The narrow strip where the
# bond pad meets the pad cell lies in the outer half of the cell and is left out.
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set misses {}
foreach {net_name pad_master pin_name} $supply_pads {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail_to_run "no net $net_name with a block pin"
  }
  set boxes {}
  set pads {}
  set shapes {}
  set pad_boxes [dict create]
  set pad_feeds [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set cell [$inst getBBox]
    dict set pad_boxes [$inst getName] [lmap value [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] \
      {expr {$value / double($dbu)}}]
    if {$only_pads ne "" && [lsearch -exact $only_pads [$inst getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      fail_to_run "[$inst getName] has no pin $pin_name"
    }
    set pad_box [$inst getBBox]
    set pad_distance [expr {hypot(([$pad_box xMin] + [$pad_box xMax]) / 2.0 - $die_x, \
      ([$pad_box yMin] + [$pad_box yMax]) / 2.0 - $die_y)}]
    set found 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set distance [expr {hypot([$rect xCenter] - $die_x, [$rect yCenter] - $die_y)}]
      if {$distance >= $pad_distance} {
        continue
      }
      lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set feed_box [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
      dict lappend boxes [$layer getName] $feed_box
      dict lappend pad_feeds [$inst getName] [$layer getName] $feed_box
      incr found
    }
    if {$found == 0} {
      fail_to_run "[$inst getName] has no core-side shape of $pin_name"
    }
    lappend pads [$inst getName]
  }
  if {[llength $pads] == 0} {
    fail_to_run "no $pad_master pad feeds $net_name"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set feed_pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach shape $shapes {
    odb::dbBox_create $feed_pin {*}$shape
  }
  $feed_pin setPlacementStatus FIRM

  # DROP
  set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set voltage_file $ir_dir/$net_name.voltage.csv
  set current_file $ir_dir/$net_name.current.csv
  file delete -force $voltage_file $current_file
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::redirectStringBegin
  set failed [catch {
    analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file \
      -error_file $ir_dir/$net_name.errors.rpt
  } message]
  set grid_report [utl::redirectStringEnd]
  set report [open $ir_dir/$net_name.rpt w]
  puts $report "fed at the core-side $pin_name pins of [join $pads {, }]"
  puts $report $grid_report
  close $report
  if {$failed} {
    fail_to_run "analyze_power_grid on $net_name: $message\n$grid_report"
  }
  if {[catch {
    lassign [worst_drop $voltage_file $voltage] drop worst_inst worst_x worst_y
    set grid_current [feed_current $current_file $boxes]
    set crossing [edge_currents $current_file $inner $pad_boxes]
    set fed [dict create]
    dict for {pad feed_boxes} $pad_feeds {
      set pad_boxes_by_layer [dict create]
      foreach {layer box} $feed_boxes {
        dict lappend pad_boxes_by_layer $layer $box
      }
      dict set fed $pad [feed_current $current_file $pad_boxes_by_layer]
    }
  } message]} {
    fail_to_run "cannot read the results of $net_name: $message"
  }

  # The grid must carry the current of the power set above, and no more.
  if {abs($grid_current - $scaled_current) > $current_tolerance * $scaled_current} {
    fail_to_run [format "%s carries %.2f mA into the grid, and the scaled power draws %.2f mA" \
      $net_name [expr {1e3 * $grid_current}] [expr {1e3 * $scaled_current}]]
  }
  # STRAP CURRENTS
  # Current through each pad's own edge of the pad ring, against the current that its pins
  # feed. Whatever crosses the edge outside the supply pads has run along the pad ring's rails.
  set total [dict get $crossing total]
  set table [open $ir_dir/$net_name.straps.tsv w]
  puts $table "pad\tfed_ma\tstrap_ma\tstrap_share_pct"
  dict for {pad box} $pad_boxes {
    set fed_ma [expr {[dict exists $fed $pad] ? 1e3 * [dict get $fed $pad] : 0.0}]
    set strap_ma [expr {1e3 * [dict get $crossing $pad]}]
    puts $table [format "%s\t%.2f\t%.2f\t%.1f" $pad $fed_ma $strap_ma [expr {100.0 * $strap_ma / (1e3 * $total)}]]
  }
  set other_ma [expr {1e3 * [dict get $crossing other]}]
  puts $table [format "other pad cells\t0.00\t%.2f\t%.1f" $other_ma [expr {100.0 * $other_ma / (1e3 * $total)}]]
  puts $table [format "total\t%.2f\t%.2f\t100.0" [expr {1e3 * $grid_current}] [expr {1e3 * $total}]]
  close $table
  puts [format "power: %s crosses the pad ring's inner edge with %.2f mA, %.2f mA (%.1f%%) of it outside the supply pads' own cells" \
    $net_name [expr {1e3 * $total}] $other_ma [expr {100.0 * $other_ma / (1e3 * $total)}]]

  set drop_pct [expr {100.0 * $drop / $supply_voltage}]
  puts [format "power: %s worst drop %.2f mV (%.3f%%) at %s (%s, %s), limit %.1f%%, %.2f mA fed at %s" \
    $net_name [expr {1e3 * $drop}] $drop_pct $worst_inst $worst_x $worst_y $limit_pct [expr {1e3 * $grid_current}] \
    [join $pads {, }]]
  if {$drop_pct > $limit_pct} {
    lappend misses [format "%s drops %.3f%% at %.2f times full-search power, above %.1f%%" \
      $net_name $drop_pct $power_scale $limit_pct]
  }
  if {[dict exists $below $net_name] && [format %.3f $drop_pct] >= [dict get $below $net_name]} {
    lappend misses [format "%s drops %.3f%% at %.2f times full-search power, not below %s%%" \
      $net_name $drop_pct $power_scale [dict get $below $net_name]]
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
