source scripts/power_design.tcl

foreach name {POWER_SPEF POWER_VCD IR_POWER} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set table_file $::env(IR_POWER)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "power_tb/dut"}]

# FULL-SEARCH ACTIVITY
read_activity $::env(POWER_SPEF) $::env(POWER_VCD) $scope

# INSTANCE POWER
# The table holds database names, with brackets escaped, as the grid tool takes them.
set scene [sta::cmd_scene]
set total 0.0
set count 0
if {[catch {
  set table [open $table_file.part w]
  puts $table "instance\tmaster\tpower_w"
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    puts $table "[[sta::sta_to_db_inst $inst] getName]\t[get_property $inst ref_name]\t$power"
    set total [expr {$total + $power}]
    incr count
  }
  close $table
  file rename -force $table_file.part $table_file
} message]} {
  fail_to_run "cannot write the instance powers: $message"
}
puts [format "power: %d instances, %.3f mW at full search, in %s" $count [expr {1e3 * $total}] $table_file]
