# PARASITICS
# Extracted as the sign-off extracts them, from the DEF and the kit's LEF, with the kit's rules.
foreach name {PLATFORM_DIR EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "EXTRACT ERROR: $name is not set"
    exit 2
  }
}
set platform_dir $::env(PLATFORM_DIR)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
