source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $threads

# CORNER
# One corner a session. With several loaded, a view takes the slow corner's clock-to-output.
set typ_libs {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C}
set corner_libs [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs]
set libs [dict get $corner_libs $corner]
foreach lib $libs {
  read_liberty $platform_dir/lib/$lib.lib
}

# DESIGN
# One mode a session too, from that mode's SDC.
read_db $::env(HANDOFF_DB)
read_spef $handoff_dir/${top}_$corner.spef
read_sdc $::env(HANDOFF_SDC)

# TIMING VIEW
set view $::env(HANDOFF_VIEW)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $top $view

# IDEAL CLOCKS
# The model takes the clock's arrival at the capturing register off every input check, the
# inputs bounded with -ignore_clock_latency too. A second model with ideal clocks gives those
# inputs' arcs, which scripts/ideal_clock_arcs.py puts into the view.
set ideal_view $::env(HANDOFF_IDEAL_VIEW)
if {$ideal_view ne ""} {
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $top $ideal_view
}

# SUPPLIES
# The model gives every supply the core voltage. The pad supplies take the pad library's.
set pad_lib [lsearch -inline -glob $libs sg13g2_io_*]
set in [open $platform_dir/lib/$pad_lib.lib]
set pad_text [read $in]
close $in
set volts [dict create]
foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)} $pad_text] {
  dict set volts [string tolower $name] $value
}

set in [open $view]
set text [read $in]
close $in
set supplies [regexp -all -inline {voltage_map\("(\w+)", [0-9.eE+-]+\);} $text]
if {[llength $supplies] == 0} {
  error "no voltage_map in $view"
}
foreach {match name} $supplies {
  set key [string tolower $name]
  if {![dict exists $volts $key]} {
    error "$pad_lib has no voltage for $name"
  }
  set text [string map [list $match "voltage_map(\"$name\", [dict get $volts $key]);"] $text]
  puts "supply $name [dict get $volts $key] V"
}
set out [open $view w]
puts -nonewline $out $text
close $out
