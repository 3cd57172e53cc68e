# Exit 1 is a missed limit and 2 a check that could not run.
proc fail_to_run {message} {
  puts "POWER ERROR: $message"
  exit 2
}

foreach name {PLATFORM_DIR POWER_DEF THREADS} {
  if {![info exists ::env($name)]} {
    fail_to_run "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(POWER_DEF)
set_thread_count $::env(THREADS)

# KIT VIEWS
# Power and drop are judged at the typical corner.
set lefs {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist}
set libs {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C
  RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C}
set supply_voltage 1.2
if {![file readable $def_file]} {
  fail_to_run "cannot read $def_file"
}
if {[catch {
  foreach lef $lefs {
    read_lef $platform_dir/lef/$lef.lef
  }
  foreach lib $libs {
    read_liberty $platform_dir/lib/$lib.lib
  }
  read_def $def_file
  read_sdc constraints/func.sdc
} message]} {
  fail_to_run "cannot load the routed design: $message"
}

# ACTIVITY
# Pins left unannotated would take the default activity, so a dump that misses more than a
# few of them is refused, and so is one whose clocks run at other periods than the
# constraints'. Returns the annotated and the total pin counts.
proc read_activity {spef_file vcd_file scope} {
  foreach file [list $spef_file $vcd_file] {
    if {![file readable $file]} {
      fail_to_run "cannot read $file"
    }
  }
  utl::redirectStringBegin
  set failed [catch {
    read_spef $spef_file
    read_vcd -scope $scope $vcd_file
  } message]
  set read_log [utl::redirectStringEnd]
  puts -nonewline $read_log
  if {$failed} {
    fail_to_run "cannot read the parasitics or the dump: $message"
  }
  if {[regexp {vcd period \S+ differs from SDC clock period} $read_log]} {
    fail_to_run "the clocks of $vcd_file do not run at the periods of the constraints"
  }
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail_to_run "unparsed activity annotation:\n$annotation"
  }
  if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
  }
  set total [expr {$annotated + $unannotated}]
  set share [expr {double($annotated) / max(1, $total)}]
  puts [format "power: %.1f%% of pins annotated from %s" [expr {100.0 * $share}] $vcd_file]
  if {$share < 0.95} {
    fail_to_run [format "only %.1f%% of pins are annotated from %s" [expr {100.0 * $share}] $vcd_file]
  }
  return [list $annotated $total]
}
