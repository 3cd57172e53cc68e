# Exit 2 when the copy cannot be made.
proc fail_to_run {message} {
  puts "SCAN-ENABLE-CUT ERROR: $message"
  exit 2
}

foreach name {SCAN_ENABLE_CUT_INPUT SCAN_ENABLE_CUT_OUTPUT SCAN_ENABLE_CUT_PIN} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set pin_name $::env(SCAN_ENABLE_CUT_PIN)

if {[catch {read_db $::env(SCAN_ENABLE_CUT_INPUT)} message]} {
  fail_to_run $message
}
set cell [[ord::get_db_block] findInst [file dirname $pin_name]]
if {$cell eq "NULL"} {
  fail_to_run "no instance [file dirname $pin_name]"
}
set pin [$cell findITerm [file tail $pin_name]]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
  fail_to_run "no connected pin $pin_name"
}

# CUT
# Release 2.1 marks its scan_en tree's nets dont_touch, and the database refuses to disconnect a
# pin of such a net. The mark is lifted in the copy alone, which is only timed.
set net [[$pin getNet] getName]
[$pin getNet] setDoNotTouch false
$pin disconnect
write_db $::env(SCAN_ENABLE_CUT_OUTPUT)
puts "cut: $pin_name from $net"
