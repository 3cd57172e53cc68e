source scripts/power_design.tcl

foreach name {POWER_SPEF POWER_VCD POWER_REPORT} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set vcd_file $::env(POWER_VCD)
set report_file $::env(POWER_REPORT)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "power_tb/dut"}]

# ACTIVITY
lassign [read_activity $::env(POWER_SPEF) $vcd_file $scope] annotated total

# REPORT
set report [open $report_file w]
puts $report "dump $vcd_file"
puts $report "parasitics $::env(POWER_SPEF)"
puts $report "annotated pins $annotated of $total"
close $report
report_power -digits 5 >> $report_file
puts "power: report in $report_file"
