source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/logs
set_thread_count $threads

# DESIGN
read_db $::env(HANDOFF_DB)

# ABSTRACT
# Every layer in use is blocked, the pins too. scripts/abstract_pins.py cuts them out afterwards.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# NETLISTS
# Bond pads, pad corners, pad fillers and fill cells carry no logic and stay out of both.
set physical_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$fill_cells]
write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/${top}_pg.v

# PARASITICS
# Extracted before any Liberty is read. With the libraries loaded, the extraction puts about
# 1.6 pF on each bond pad net, at the pad cell's pad pin, where the sign-off's has none.
# The database holds the via resistances of setRC.tcl, a tenth of the technology LEF's. The
# sign-off extracts with the LEF's values, so they are set here from the LEF too.
set layer ""
set tech_lef [open $platform_dir/lef/sg13g2_tech.lef]
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "via resistance $layer $ohms ohm"
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/extracted.spef

# CORNERS
# The rules hold one model. Each corner takes its capacitance from a scale in the C_UNIT line,
# as the sign-off's own SPEF files do, and keeps the extracted resistance.
dict for {corner scale} $::env(HANDOFF_RC) {
  set in [open $work_dir/extracted.spef]
  set out [open $handoff_dir/${top}_$corner.spef w]
  set header ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
      set header "*C_UNIT $scale PF"
      puts $out $header
      break
    }
    puts $out $line
  }
  if {$header eq ""} {
    error "no *C_UNIT 1 PF line in $work_dir/extracted.spef"
  }
  fcopy $in $out
  close $in
  close $out
  puts "parasitics $corner: $header"
}

# CONSTRAINTS
# Each mode as the sign-off reads it: the clock tree is built and clocks are propagated.
foreach lib $slow_libs {
  read_liberty $platform_dir/lib/$lib.lib
}
set ::clock_tree_built 1
set mode_files $::env(HANDOFF_MODES)
if {[dict size $mode_files] == 0} {
  error "no modes in HANDOFF_MODES"
}
dict for {mode_name sdc_files} $mode_files {
  foreach sdc_file $sdc_files {
    read_sdc -mode $mode_name $sdc_file
  }
  set_mode $mode_name
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode_name -digits 6 $handoff_dir/$mode_name.sdc
}
