# Exit 1 is a pad without a strap of its own and 2 a check that could not run.
proc fail_to_run {message} {
  puts "PAD-STRAPS ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR STRAPS_DEF} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set expected_pads 12
set top_layers {TopMetal1 TopMetal2}
set cut_layer TopVia2

if {[catch {
  foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform_dir/lef/$lef.lef
  }
  read_def $::env(STRAPS_DEF)
} message]} {
  fail_to_run "cannot load $::env(STRAPS_DEF): $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]

proc side_of {box} {
  if {[$box yMin] >= [$::core yMax]} { return north }
  if {[$box yMax] <= [$::core yMin]} { return south }
  if {[$box xMin] >= [$::core xMax]} { return east }
  if {[$box xMax] <= [$::core xMin]} { return west }
  return ""
}

# Boxes as {x0 y0 x1 y1} in database units.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc clip {box corridor} {
  lassign $box x0 y0 x1 y1
  lassign $corridor cx0 cy0 cx1 cy1
  return [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# CORE RINGS
# Every ring shape of a net, by net, as {layer box}.
set rings [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "RING" && ![$box isVia]} {
        dict lappend rings [$net getName] [list [[$box getTechLayer] getName] [corners $box]]
      }
    }
  }
}
if {[dict size $rings] != 2} {
  fail_to_run "expected two nets with a core ring, found [dict keys $rings]"
}

# CORE SUPPLY PADS
# A pad cell whose bond pad pin is on a ring net. Its core-side pin is every top-metal shape of
# that net in the half of the cell nearer the core.
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_POWER PAD_GROUND}} {
    continue
  }
  set cell [$inst getBBox]
  set side [side_of $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $rings [$net getName]]} {
      continue
    }
    set outer 0
    set pins {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set box [corners $rect]
      switch $side {
        north { set from_edge [expr {[$cell yMax] - [$rect yMax]}]; set depth [expr {[$cell yMax] - [$rect yMin]}] }
        south { set from_edge [expr {[$rect yMin] - [$cell yMin]}]; set depth [expr {[$rect yMax] - [$cell yMin]}] }
        east  { set from_edge [expr {[$cell xMax] - [$rect xMax]}]; set depth [expr {[$cell xMax] - [$rect xMin]}] }
        west  { set from_edge [expr {[$rect xMin] - [$cell xMin]}]; set depth [expr {[$rect xMax] - [$cell xMin]}] }
        default { fail_to_run "[$inst getName] lies on no side of the core" }
      }
      set cell_depth [expr {$side in {north south} ? [$cell getDY] : [$cell getDX]}]
      if {$from_edge == 0} {
        set outer 1
      } elseif {2 * $from_edge > $cell_depth && [$layer getName] in $top_layers} {
        lappend pins [list [$layer getName] $box]
      }
    }
    if {$outer} {
      if {[llength $pins] == 0} {
        fail_to_run "[$inst getName] has no core-side top-metal shape of [$net getName]"
      }
      lappend pads [list [$inst getName] $side [$net getName] [corners $cell] $pins]
    }
  }
}
if {[llength $pads] != $expected_pads} {
  fail_to_run "found [llength $pads] core supply pads, not $expected_pads"
}

# STRAPS
# A pad's corridor runs across its own width from its cell to the far edge of its ring. The pad
# passes when its core-side pin and its ring are joined by wires and vias of its net clipped
# to that corridor, so that no strap can pass through a neighbour's cell.
set misses {}
puts "pad                side   net  strap width (um)  TopVia2 cuts in its corridor"
foreach pad $pads {
  lassign $pad name side net cell pins
  lassign $cell cx0 cy0 cx1 cy1
  set ring {}
  foreach item [dict get $rings $net] {
    lassign $item layer box
    lassign $box x0 y0 x1 y1
    set along [expr {$side in {north south} ? $x1 - $x0 > $y1 - $y0 : $y1 - $y0 > $x1 - $x0}]
    set facing [switch $side {
      north { expr {$y0 >= [$core yMax] && $x0 <= $cx0 && $x1 >= $cx1} }
      south { expr {$y1 <= [$core yMin] && $x0 <= $cx0 && $x1 >= $cx1} }
      east  { expr {$x0 >= [$core xMax] && $y0 <= $cy0 && $y1 >= $cy1} }
      west  { expr {$x1 <= [$core xMin] && $y0 <= $cy0 && $y1 >= $cy1} }
    }]
    if {$along && $facing} {
      set ring [list $layer $box]
    }
  }
  if {$ring eq ""} {
    fail_to_run "no $net ring faces $name"
  }
  lassign [lindex $ring 1] rx0 ry0 rx1 ry1
  set corridor [switch $side {
    north { list $cx0 $ry0 $cx1 $cy1 }
    south { list $cx0 $cy0 $cx1 $ry1 }
    east  { list $rx0 $cy0 $cx1 $cy1 }
    west  { list $cx0 $cy0 $rx1 $cy1 }
  }]

  # Shapes of the net in the corridor: 0 is the pin, 1 the ring, then wires and vias.
  set shapes [list [list pin {}] [list ring [list [list [lindex $ring 0] [clip [lindex $ring 1] $corridor]]]]]
  set pin_shapes {}
  foreach item $pins {
    lassign $item layer box
    lappend pin_shapes [list $layer [clip $box $corridor]]
  }
  lset shapes 0 1 $pin_shapes
  set cuts 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set bounds [corners $box]
      if {![overlap $bounds $corridor]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {[lsort $layers] ne [lsort $top_layers]} {
          continue
        }
        set via_shapes {}
        foreach layer $layers {
          lappend via_shapes [list $layer [clip $bounds $corridor]]
        }
        lappend shapes [list via $via_shapes]
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] ne "NULL" && [[$cut getTechLayer] getName] eq $cut_layer} {
            incr cuts
          }
        }
      } elseif {[[$box getTechLayer] getName] in $top_layers} {
        lappend shapes [list wire [list [list [[$box getTechLayer] getName] [clip $bounds $corridor]]]]
      }
    }
  }

  # Joins shapes that touch on a common layer, until nothing changes.
  set count [llength $shapes]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set a 0} {$a < $count} {incr a} {
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        if {[lindex $group $a] == [lindex $group $b]} {
          continue
        }
        set touch 0
        foreach first [lindex $shapes $a 1] {
          foreach second [lindex $shapes $b 1] {
            if {[lindex $first 0] eq [lindex $second 0] && [overlap [lindex $first 1] [lindex $second 1]]} {
              set touch 1
            }
          }
        }
        if {$touch} {
          set low [expr {min([lindex $group $a], [lindex $group $b])}]
          set high [expr {max([lindex $group $a], [lindex $group $b])}]
          set group [lmap value $group {expr {$value == $high ? $low : $value}}]
          set changed 1
        }
      }
    }
  }

  # Width of the net's top metal where it leaves the pad cell towards the core.
  set edge [switch $side { north { set cy0 } south { set cy1 } east { set cx0 } west { set cx1 } }]
  set width 0
  for {set index 2} {$index < $count} {incr index} {
    if {[lindex $group $index] != [lindex $group 0]} {
      continue
    }
    foreach item [lindex $shapes $index 1] {
      lassign [lindex $item 1] x0 y0 x1 y1
      if {$side in {north south} && $y0 <= $edge && $y1 >= $edge} {
        set width [expr {max($width, $x1 - $x0)}]
      } elseif {$side in {east west} && $x0 <= $edge && $x1 >= $edge} {
        set width [expr {max($width, $y1 - $y0)}]
      }
    }
  }
  set joined [expr {[lindex $group 0] == [lindex $group 1]}]
  set dbu [$block getDbUnitsPerMicron]
  set strap none
  if {$joined} {
    set strap [format %.2f [expr {$width / double($dbu)}]]
  }
  puts [format "%-18s %-6s %-4s %-17s %d" $name $side $net $strap $cuts]
  if {!$joined} {
    lappend misses "$name reaches the $net ring only through the pad ring's rails"
  }
}

# RESULT
foreach miss $misses {
  puts "PAD-STRAPS FAIL: $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts "PAD-STRAPS PASS: each of the $expected_pads core supply pads reaches its own core ring through a strap of its own"
