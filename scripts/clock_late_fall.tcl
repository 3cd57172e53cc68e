# Exit 2 when the copy cannot be made.
proc fail_to_run {message} {
  puts "CLOCK-LATE-FALL ERROR: $message"
  exit 2
}

foreach name {LATE_FALL_INPUT LATE_FALL_OUTPUT LATE_FALL_PIN} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set pin_name $::env(LATE_FALL_PIN)
set nor_master sg13g2_nor2_1
set inverter_master sg13g2_inv_8

# DESIGN
if {[catch {read_db $::env(LATE_FALL_INPUT)} message]} {
  fail_to_run $message
}
set db [ord::get_db]
set block [ord::get_db_block]
set sink [$block findInst [file dirname $pin_name]]
if {$sink eq "NULL"} {
  fail_to_run "no instance [file dirname $pin_name]"
}
set clock_pin [$sink findITerm [file tail $pin_name]]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
  fail_to_run "no connected pin $pin_name"
}
set clock_net [$clock_pin getNet]

# LATE FALL
# Two stages, each a NOR gate with its second input tied low and an inverter that loads it
# heavily. The NOR gate's rise through two series PMOS is slow, so the pin's falling edge
# comes much later than its rising edge. The cells sit on the sink, since only timing reads
# the copy.
proc new_cell {master name} {
  global db block sink
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setLocation {*}[$sink getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

set low [odb::dbNet_create $block late_fall_low]
[[new_cell sg13g2_tielo late_fall_tie] findITerm L_LO] connect $low
$clock_pin disconnect
set driven $clock_net
foreach stage {1 2} {
  set nor [new_cell $nor_master late_fall_nor_$stage]
  set inverter [new_cell $inverter_master late_fall_inverter_$stage]
  set slow [odb::dbNet_create $block late_fall_slow_$stage]
  set gate [odb::dbNet_create $block late_fall_gate_$stage]
  [$nor findITerm A] connect $driven
  [$nor findITerm B] connect $low
  [$nor findITerm Y] connect $slow
  [$inverter findITerm A] connect $slow
  [$inverter findITerm Y] connect $gate
  set driven $gate
}
$clock_pin connect $driven

write_db $::env(LATE_FALL_OUTPUT)
puts "late fall: $pin_name behind two stages of $nor_master and $inverter_master"
