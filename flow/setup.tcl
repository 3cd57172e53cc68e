set_thread_count $threads

# KIT VIEWS
# LEF comes with the netlist at the floorplan; later stages take it from the database.
if {$stage_input eq "netlist"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  read_lef $platform_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
  read_lef $platform_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# DESIGN
if {$stage_input eq "netlist"} {
  read_verilog $build_dir/synth/synth.v
  link_design $top
} else {
  read_db $stage_input
}
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
