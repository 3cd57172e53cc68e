# SETTINGS
set input_db $::env(ECO_INPUT)
set output_base $::env(ECO_OUTPUT)
set strap_width 20.0                  ;# below the 30 um at which wide top metal needs slits
set min_strap_width 10.0              ;# the core ring's own width
set tm1_space 3.0                     ;# TopMetal1 rule 1.64 um, with margin
set tm2_space 5.0                     ;# TopMetal2 space between wide lines over 50 um of run
set pad_inset 5.0                     ;# keeps the strap clear of the neighbour pad cells
set cut_size 0.9
set cut_space 1.06
set cut_enclosure 0.5

read_db $input_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tv2 [$tech findLayer TopVia2]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Rounds to the manufacturing grid, in database units.
proc grid {value} {
  set step [expr {max(1, [$::tech getManufacturingGrid])}]
  return [expr {int(round($value * $::dbu / $step)) * $step}]
}

# LOCAL FRAME
# Each side is handled in its own frame: s runs outward from the core towards the pads and t
# along the pad row, both in um.
proc to_local {side x0 y0 x1 y1} {
  switch $side {
    north { return [list $x0 $x1 $y0 $y1] }
    south { return [list $x0 $x1 [expr {-$y1}] [expr {-$y0}]] }
    east  { return [list $y0 $y1 $x0 $x1] }
    west  { return [list $y0 $y1 [expr {-$x1}] [expr {-$x0}]] }
  }
}

proc to_die {side t0 t1 s0 s1} {
  switch $side {
    north { return [list $t0 $s0 $t1 $s1] }
    south { return [list $t0 [expr {-$s1}] $t1 [expr {-$s0}]] }
    east  { return [list $s0 $t0 $s1 $t1] }
    west  { return [list [expr {-$s1}] $t0 [expr {-$s0}] $t1] }
  }
}

proc box_local {side box} {
  return [to_local $side [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# CORE SUPPLY NETS
# The nets that own a core ring.
set core [$block getCoreArea]
set ring_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "RING" && [lsearch -exact $ring_nets [$net getName]] < 0} {
        lappend ring_nets [$net getName]
      }
    }
  }
}
if {[llength $ring_nets] != 2} {
  error "expected two nets with a core ring, found: $ring_nets"
}
puts "core ring nets: $ring_nets"

proc side_of {box} {
  set core $::core
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box xMax] <= [$core xMin]} { return west }
  return ""
}

# RING SEGMENTS
# A ring's segment on a side is its ring shape that runs along that side outside the core.
proc ring_segment {net_name side} {
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] ne "RING" || [$box isVia]} {
        continue
      }
      if {[side_of $box] ne $side} {
        continue
      }
      lassign [box_local $side $box] t0 t1 s0 s1
      if {$t1 - $t0 > $s1 - $s0} {
        return [list [$box getTechLayer] $t0 $t1 $s0 $s1]
      }
    }
  }
  error "no $net_name ring segment on the $side side"
}

# OBSTACLES
# Every special wire and via on the two top metals, in die um, by layer.
set obstacles [dict create TopMetal1 {} TopMetal2 {}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if {[dict exists $obstacles $layer]} {
          dict lappend obstacles $layer [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
  }
}

# Intervals of t that a strap of the given s range on a layer must avoid.
proc blocked {side layer s0 s1 space skip} {
  set intervals {}
  foreach item [dict get $::obstacles $layer] {
    lassign $item net x0 y0 x1 y1
    lassign [to_local $side $x0 $y0 $x1 $y1] t0 t1 b0 b1
    if {[lsearch -exact $skip [list $t0 $t1 $b0 $b1]] >= 0} {
      continue
    }
    if {$b1 + $space <= $s0 || $b0 - $space >= $s1} {
      continue
    }
    lappend intervals [list [expr {$t0 - $space}] [expr {$t1 + $space}]]
  }
  return $intervals
}

# The widest window up to the strap width inside [low, high] that misses every interval,
# nearest the middle of [low, high].
proc window {low high intervals} {
  set edges [list $low $high]
  foreach interval $intervals {
    lappend edges {*}$interval
  }
  set middle [expr {($low + $high) / 2.0}]
  set best {}
  foreach width [list $::strap_width $::min_strap_width] {
    foreach edge $edges {
      foreach start [list $edge [expr {$edge - $width}] [expr {$middle - $width / 2.0}]] {
        set start [expr {[grid $start] / double($::dbu)}]
        set end [expr {$start + $width}]
        if {$start < $low - 1e-6 || $end > $high + 1e-6} {
          continue
        }
        set free 1
        foreach interval $intervals {
          lassign $interval i0 i1
          if {$end > $i0 && $start < $i1} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set distance [expr {abs($start + $width / 2.0 - $middle)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $start $end $distance]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return ""
}

# TOPVIA2 ARRAYS
set via_count 0
proc via_array {swire side t0 t1 s0 s1} {
  set pitch [expr {$::cut_size + $::cut_space}]
  set usable_t [expr {$t1 - $t0 - 2 * $::cut_enclosure}]
  set usable_s [expr {$s1 - $s0 - 2 * $::cut_enclosure}]
  set along_t [expr {int(floor(($usable_t + $::cut_space) / $pitch))}]
  set along_s [expr {int(floor(($usable_s + $::cut_space) / $pitch))}]
  if {$along_t < 1 || $along_s < 1} {
    error "no room for a TopVia2 cut in $t0 $t1 $s0 $s1 on the $side side"
  }
  lassign [to_die $side $t0 $t1 $s0 $s1] x0 y0 x1 y1
  if {$side eq "north" || $side eq "south"} {
    set columns $along_t
    set rows $along_s
  } else {
    set columns $along_s
    set rows $along_t
  }
  set name "pad_strap_tv2_${rows}x${columns}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $::tm1
    $params setCutLayer $::tv2
    $params setTopLayer $::tm2
    $params setXCutSize [grid $::cut_size]
    $params setYCutSize [grid $::cut_size]
    $params setXCutSpacing [grid $::cut_space]
    $params setYCutSpacing [grid $::cut_space]
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter [grid $::cut_enclosure]
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  set step [expr {2 * max(1, [$::tech getManufacturingGrid])}]
  set x [expr {int(round(($x0 + $x1) / 2.0 * $::dbu / $step)) * $step}]
  set y [expr {int(round(($y0 + $y1) / 2.0 * $::dbu / $step)) * $step}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  incr ::via_count [expr {$rows * $columns}]
  return [expr {$rows * $columns}]
}

proc rectangle {swire layer side t0 t1 s0 s1} {
  lassign [to_die $side $t0 $t1 $s0 $s1] x0 y0 x1 y1
  odb::dbSBox_create $swire $layer [grid $x0] [grid $y0] [grid $x1] [grid $y1] STRIPE
}

# SUPPLY PADS
# A core supply pad is a pad cell whose bond pad pin is on a ring net. Its core-side pin is
# the top-metal shape of that net in the half of the cell nearer the core.
proc supply_pads {} {
  set pads {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD_POWER PAD_GROUND}} {
      continue
    }
    set side [side_of [$inst getBBox]]
    lassign [box_local $side [$inst getBBox]] pad_t0 pad_t1 pad_s0 pad_s1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $::ring_nets [$net getName]] < 0} {
        continue
      }
      set outer 0
      set inner {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lassign [box_local $side $rect] t0 t1 s0 s1
        if {$s1 >= $pad_s1 - 1e-6} {
          set outer 1
        } elseif {$s1 < ($pad_s0 + $pad_s1) / 2.0 && [$layer getName] in {TopMetal1 TopMetal2}} {
          lappend inner [list [$layer getName] $t0 $t1 $s0 $s1]
        }
      }
      if {$outer && [llength $inner] > 0} {
        set pin [lindex [lsort -index 0 -decreasing $inner] 0]
        lappend pads [list [$inst getName] $side [$net getName] $pin [list $pad_t0 $pad_t1 $pad_s0 $pad_s1]]
      }
    }
  }
  return $pads
}

# A pad has a strap of its own when a wire of its net on a top metal runs from its core-side
# pin to its ring within the pad's width.
proc has_strap {pad} {
  lassign $pad name side net pin cell
  lassign $cell pad_t0 pad_t1 pad_s0 pad_s1
  lassign [ring_segment $net $side] ring_layer ring_t0 ring_t1 ring_s0 ring_s1
  lassign $pin pin_layer pin_t0 pin_t1 pin_s0 pin_s1
  foreach layer {TopMetal1 TopMetal2} {
    foreach item [dict get $::obstacles $layer] {
      lassign $item wire_net x0 y0 x1 y1
      if {$wire_net ne $net} {
        continue
      }
      lassign [to_local $side $x0 $y0 $x1 $y1] t0 t1 s0 s1
      if {$t0 >= $pad_t0 && $t1 <= $pad_t1 && $s0 <= $ring_s1 && $s1 >= $pin_s0} {
        return 1
      }
    }
  }
  return 0
}

# STRAPS
set pads [supply_pads]
puts "core supply pads: [llength $pads]"
if {[llength $pads] != 12} {
  error "expected 12 core supply pads, found [llength $pads]"
}
set drawn {}
foreach pad $pads {
  lassign $pad name side net pin cell
  if {[has_strap $pad]} {
    puts "strap: $name ($side, $net) has a strap of its own already"
    continue
  }
  lassign $cell pad_t0 pad_t1 pad_s0 pad_s1
  lassign $pin pin_layer pin_t0 pin_t1 pin_s0 pin_s1
  lassign [ring_segment $net $side] ring_layer ring_t0 ring_t1 ring_s0 ring_s1
  set other [lindex [lsearch -inline -all -not -exact $ring_nets $net] 0]
  lassign [ring_segment $other $side] other_layer other_t0 other_t1 other_s0 other_s1
  set ring_layer [$ring_layer getName]
  set other_layer [$other_layer getName]
  set low [expr {max($pin_t0, $pad_t0 + $pad_inset)}]
  set high [expr {min($pin_t1, $pad_t1 - $pad_inset)}]
  set ring_key [list $ring_t0 $ring_t1 $ring_s0 $ring_s1]

  # The strap runs on TopMetal2 from the pin to the ring. Where the other net's ring lies
  # between them on TopMetal2, it steps down to TopMetal1 under that ring and rises into its
  # own ring through TopVia2. From a TopMetal1 pin the step-down runs on from the pin, beside
  # the TopMetal2 strap.
  set crosses [expr {$other_s0 > $ring_s1 && $other_s0 < $pin_s0 && $other_layer eq "TopMetal2"}]
  if {$crosses} {
    set upper_s0 [expr {$other_s1 + $tm2_space}]
    set lower_s1 [expr {$pin_layer eq "TopMetal1" ? $pin_s1 : $upper_s0 + 2 * $cut_enclosure + 4 * ($cut_size + $cut_space)}]
    set intervals [concat [blocked $side TopMetal2 $upper_s0 $pin_s1 $tm2_space {}] \
      [blocked $side TopMetal1 $ring_s0 $lower_s1 $tm1_space {}]]
  } else {
    set upper_s0 $ring_s0
    set clear_s0 [expr {$ring_layer eq "TopMetal2" ? $ring_s1 : $ring_s0}]
    set intervals [blocked $side TopMetal2 $clear_s0 $pin_s1 $tm2_space [list $ring_key]]
    if {$pin_layer eq "TopMetal1"} {
      lappend intervals {*}[blocked $side TopMetal1 $pin_s0 $pin_s1 $tm1_space {}]
    }
  }
  set span [window $low $high $intervals]
  if {$span eq ""} {
    error "no room for a strap of $name within \[$low, $high\] without moving a wire below TopMetal2; nothing was changed"
  }
  lassign $span t0 t1

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set cuts 0
  rectangle $swire $tm2 $side $t0 $t1 $upper_s0 $pin_s1
  if {$crosses} {
    rectangle $swire $tm1 $side $t0 $t1 $ring_s0 $lower_s1
    incr cuts [via_array $swire $side $t0 $t1 $upper_s0 $lower_s1]
    incr cuts [via_array $swire $side $t0 $t1 $ring_s0 $ring_s1]
  } else {
    if {$pin_layer eq "TopMetal1"} {
      incr cuts [via_array $swire $side $t0 $t1 $pin_s0 $pin_s1]
    }
    if {$ring_layer eq "TopMetal1"} {
      incr cuts [via_array $swire $side $t0 $t1 $ring_s0 $ring_s1]
    }
  }
  set length [expr {$pin_s1 - $ring_s0}]
  puts [format "strap: %s (%s, %s) %.2f um wide, t %.2f to %.2f, %.2f um from ring to pin end, %s pin, %s%d TopVia2 cuts" \
    $name $side $net [expr {$t1 - $t0}] $t0 $t1 $length $pin_layer [expr {$crosses ? "under the $other ring on TopMetal1, " : ""}] $cuts]
  lappend drawn $name
}
puts "straps drawn: [llength $drawn] ([join $drawn {, }])"

# CHECKS
foreach net $ring_nets {
  check_power_grid -net $net
}

# OUTPUT
write_db $output_base.odb
write_def $output_base.def
