set platform_dir $::env(PLATFORM_DIR)
set mode $::env(CLOCK_MODE)

# DESIGN
foreach lib {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $platform_dir/lib/$lib.lib
}
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(CLOCK_DEF)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(CLOCK_SPEF)

# CLOCK PINS
# Every register's clock pin and the SRAMs' clock pins.
set pins [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    lappend pins $pin
  }
}
set pins [lsort -unique $pins]

# ARRIVALS
# Early and late arrival of each clock edge at each pin, one line a pin.
set out [open $::env(CLOCK_OUT) w]
foreach pin $pins {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set entries [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text]
  if {[llength $entries] == 0} {
    error "no arrival at [get_full_name $pin]"
  }
  set line [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  foreach {all clock source rise_early rise_late fall_early fall_late} $entries {
    lappend line "$clock $source $rise_early $rise_late $fall_early $fall_late"
  }
  puts $out [join $line \t]
}
close $out
puts "clock arrivals: [llength $pins] pins of $mode written to $::env(CLOCK_OUT)"
