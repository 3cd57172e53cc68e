source scripts/power_design.tcl

# EXTRACTION
if {![info exists ::env(POWER_SPEF)]} {
  fail_to_run "POWER_SPEF is not set"
}
if {[catch {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
} message]} {
  fail_to_run "extraction failed: $message"
}
puts "power: parasitics of $def_file written to $::env(POWER_SPEF)"
