source flow/settings.tcl
# The dump itself runs serially, so three threads leave room for the runs beside it.
set_thread_count 3
read_db $::env(CONGESTION_DB)
set congestion_dir $::env(CONGESTION_DIR)
file mkdir $congestion_dir

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DB) holds no gcell grid, so it was not routed globally"
}

# GUIDES AND PLACEMENT
write_guides $congestion_dir/global.guide
write_def $congestion_dir/global.def

# GCELL MAP
# Lines of the grid in database units, then one line per layer and gcell row with the
# capacity and usage that global routing left in the database.
set xs [$grid getGridX]
set ys [$grid getGridY]
set stream [open $congestion_dir/gcells.txt w]
puts $stream "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "grid_x $xs"
puts $stream "grid_y $ys"
set tech [ord::get_db_tech]
set bottom [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set top [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set layer_name [$layer getName]
  puts $stream "layer $layer_name [string tolower [$layer getDirection]] [$layer getPitch]"
  for {set row 0} {$row < [llength $ys]} {incr row} {
    set capacities {}
    set usages {}
    for {set column 0} {$column < [llength $xs]} {incr column} {
      lappend capacities [$grid getCapacity $layer $column $row]
      lappend usages [$grid getUsage $layer $column $row]
    }
    puts $stream "capacity $layer_name $row $capacities"
    puts $stream "usage $layer_name $row $usages"
  }
}
close $stream
puts "gcell map of [llength $xs] by [llength $ys] gcells in $congestion_dir/gcells.txt"
