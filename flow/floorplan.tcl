source flow/settings.tcl
set stage_input netlist
source flow/setup.tcl

# CORE SIZE
# The outline stays as fixed at RTL freeze for every grade. The side that this netlist would need
# at the starting utilization is only reported, with the utilization it reaches in the fixed core.
# Cell area counts the standard cells of the netlist as it enters the floorplan, before scan and repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# A side of 63 sites is also 8 rows, so the core comes out exactly square.
set step [expr {63 * $site_width}]
set steps [expr {round($core_side / $step)}]
if {abs($steps * $step - $core_side) > 0.001} {
  error "the core side $core_side um is not a whole number of $step um steps"
}
set core_side [expr {$steps * $step}]
set derived_side [expr {ceil(sqrt(($macro_area + $cell_area) / $core_utilization) / $step) * $step}]
set margin [expr {$io_offset + $pad_depth + $core_to_pads}]
set die_side [expr {$core_side + 2 * $margin}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.2f um, die %.2f um" \
  $cell_area $macro_area $core_side $die_side]
puts [format "floorplan: %.1f%% of the core used, which at %.0f%% would be %.2f um" \
  [expr {100 * ($macro_area + $cell_area) / ($core_side * $core_side)}] [expr {100 * $core_utilization}] $derived_side]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

# TRACKS
# Metal1 to Metal5 on the cell grid (0.48 across, 0.42 up), which the kit's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY NETS
# Named before the pads abut, so that the ring segments join VDD, VSS, IOVDD and IOVSS.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

proc pad_instance {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $name
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no pad for $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $name reaches no pad"
}

foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set names {}
  foreach item $pads($side) {
    lappend names [pad_instance $block $item]
  }
  place_pads -row $row $names
}
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $bond_pad -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_cells
remove_io_rows

# MACROS
# Found by master and instance name; banks run from b0 at the top of each column to b3.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set capture {}
set buffer(0) {}
set buffer(1) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [regexp {u_cap([01])\.u_macro$} $name -> index]} {
    lappend capture [list $index $inst]
  } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [regexp {u_ps([01])_b([0-3])\.u_macro$} $name -> index bank]} {
    lappend buffer($index) [list $bank $inst]
  }
}
if {[llength $capture] != 2 || [llength $buffer(0)] != 4 || [llength $buffer(1)] != 4} {
  error "expected 2 capture and 8 partial-sum memories, found [llength $capture], [llength $buffer(0)] and [llength $buffer(1)]"
}

# Capture memories along the south edge, pins up, u_cap1 against the east edge.
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set x $core_x1
foreach entry [lsort -integer -decreasing -index 0 $capture] {
  set inst [lindex $entry 1]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [snap [expr {$x - $width}] $core_x0 $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX -exact
  set capture_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$x - $macro_halo}]
}
set clock_corner [expr {$x + $macro_halo - $core_x0}]
puts [format "floorplan: %.1f um free west of the capture memories" $clock_corner]
if {$clock_corner < $clock_corner_min} {
  error "the clock corner is narrower than $clock_corner_min um"
}

# Partial-sum buffers in the north corners, two facing pairs per column.
foreach index {0 1} {
  set y $core_y1
  foreach entry [lsort -integer -index 0 $buffer($index)] {
    lassign $entry bank inst
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$index == 0 ? $core_x0 : [snap [expr {$core_x1 - $width}] $core_x0 $site_width]}]
    set y [snap [expr {$y - $height}] $core_y0 $row_height]
    if {$bank % 2 == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
      set y [expr {$y - $pin_channel}]
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
      set y [expr {$y - $back_gap}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# CLOCK ENTRY
# The clock muxes, root gates with their enable flops and the reset synchronizers stay in the
# corner west of the capture memories, beside the core_clk pad.
set corner_x1 [expr {$core_x0 + $clock_corner - $macro_halo}]
set corner_y1 [expr {$core_y0 + $capture_height}]
set region [odb::dbRegion_create $block clock_entry]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($corner_x1 * $dbu)}] [expr {round($corner_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region clock_entry]
set members 0
foreach inst [$block getInsts] {
  if {[string match "${clock_block}.*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "floorplan: $members cells of $clock_block in the clock entry corner"

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# OUTPUT
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
report_design_area
