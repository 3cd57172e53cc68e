# SCAN ENABLE TREE
# Placement buffers scan_en for slew alone, into chains of up to 20 small buffers, since every mode
# holds it by case analysis and no path through it is timed. This rebuilds it as a balanced tree:
# the sinks are split by place into groups of at most scan_enable_fanout, a buffer drives each
# group from its centre, and the buffers are grouped again up to one root buffer at the pad. The
# tree's cells and nets are kept from later repairs, which would size its untimed cells down and
# buffer its nets into chains again.
set scan_enable_pad [$block findInst u_pad_scan_en.u_cell]
set scan_enable_root [[$scan_enable_pad findITerm p2c] getNet]

# OLD TREE
set old_cells {}
set old_nets {}
set sinks {}
set pending [list $scan_enable_root 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend old_cells $inst
      set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
      lappend old_nets [$output getNet]
      lappend pending [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
    } else {
      if {$inverted} {
        error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# NEW TREE
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y item} into count groups of nearly equal size, cutting the wider side first.
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$xspan >= $yspan ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {([llength $sorted] * $first + $count / 2) / $count}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set level 0
set points [lmap iterm $sinks {list {*}[iterm_point $iterm] $iterm}]
set buffers 0
while {1} {
  set groups [split_points $points [expr {([llength $points] + $scan_enable_fanout - 1) / $scan_enable_fanout}]]
  if {[llength $groups] == 1} {
    set master [[ord::get_db] findMaster $scan_enable_root_cell]
  } else {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $scan_enable_leaf_cell : $scan_enable_cell}]]
  }
  set next {}
  foreach group $groups {
    set name scan_enable_tree_${level}_[llength $next]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    if {[llength $groups] == 1} {
      lassign [iterm_point [$scan_enable_pad findITerm p2c]] x y
    } else {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend next [list $x $y [$inst findITerm A]]
    incr buffers
  }
  set points $next
  incr level
  if {[llength $points] == 1} {
    break
  }
}
[lindex $points 0 2] connect $scan_enable_root
set_dont_touch [list [$scan_enable_root getName] {*}[lmap inst [get_cells scan_enable_tree_*] {get_full_name $inst}] \
  {*}[lmap net [get_nets scan_enable_tree_*] {get_full_name $net}]]
puts "scan_en tree: [llength $old_cells] buffers and inverters removed, [llength $sinks] sinks, $buffers buffers in $level levels"
