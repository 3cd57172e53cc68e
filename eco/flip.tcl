source flow/settings.tcl
set stage_input $::env(FLIP_START)
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers
source $::env(FLIP_PLAN)
set db [ord::get_db]
set out $::env(FLIP_OUTPUT)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "FLIP-ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "FLIP-ECO: no net $name"
  }
  return $net
}

# START
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells $inst
}
puts "flip: start layout with [llength $start_cells] instances"

# FILLERS
# Taken out so that the new cells find sites, and put back where no new cell stands.
set fillers {}
foreach inst $start_cells {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# NEW NETS AND CELLS
foreach name $flip_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach {name master x y} $flip_cells {
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "FLIP-ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$inst eq "NULL"} {
    error "FLIP-ECO: cannot create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

# CONNECTIONS
# Every net that loses or gains a pin is routed again.
set touched [dict create]
foreach {name pin net_name} $flip_links {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "FLIP-ECO: no pin $name/$pin"
  }
  # The scan_en tree is kept from repair, so its nets are opened for the new branches alone.
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set net [find_net $net_name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set touched $net_name 1
}

# REMOVED CELLS
foreach name $flip_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
set dead_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dead_nets
  }
}
puts "flip: [llength $new_cells] cells added, [llength $flip_removed] removed, $dead_nets nets left empty removed"

# PLACEMENT
# Only the new cells may move: every start cell is held while the legalizer runs.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_dont_touch $flip_dont_touch
global_connect

# FILLERS BACK
set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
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
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix FLIP_FILLER_ $fill_cells
global_connect
check_placement -verbose
set report [open $out/fillers_removed.txt w]
puts $report [join $dropped "\n"]
close $report
puts "flip: fillers restored $restored, under new cells [llength $dropped]"

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $out/nets_rerouted.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
puts "flip: [dict size $touched] nets to route"
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $out/route_drc.rpt
check_antennas -report_file $out/route_antennas.rpt

# OUTPUT
write_db $out/9_flip_routed.odb
write_def $out/9_flip_routed.def
