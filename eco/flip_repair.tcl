source flow/settings.tcl
set out $::env(FLIP_OUTPUT)
set stage_input $out/9_flip_routed.odb
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers
source flow/corners.tcl

# BEFORE
read_corner_parasitics $out/repair/routed.spef
report_slack $out/reports/repair_before.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/reports/repair_before_hold_end.rpt

# REPAIR ON THE ROUTED WIRES
# Every start cell is held and kept from resizing, so that repair buffers the new paths and
# changes nothing else.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
  } else {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
# Hold is repaired where it fails. The router's own padding of narrow endpoints would buffer
# paths of release 2.1 that its sign-off passed, so a margin just under zero leaves it out.
repair_timing -hold -hold_margin -0.001
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [lsearch -exact $kept $inst] < 0} {
    $inst setDoNotTouch 0
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $out/reports/repair_drc.rpt
check_antennas -report_file $out/reports/repair_antennas.rpt

# FILLERS BACK
set db [ord::get_db]
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set dropped 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell_master [$db findMaster $master]
  set x1 [expr {$x + [$cell_master getWidth]}]
  set y1 [expr {$y + [$cell_master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix FLIP_REPAIR_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "flip repair: [llength $new_boxes] cells added by repair, fillers restored $restored, under new cells $dropped"
report_slack $out/reports/repair_after_estimate.rpt

# OUTPUT
write_db $out/9_flip.odb
write_def $out/9_flip.def
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells] $out/9_flip.v
report_design_area > $out/reports/repair_area.rpt
