source flow/settings.tcl
set stage_input $build_dir/3_scan.odb
source flow/setup.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, horizontal Metal5 and vertical TopMetal1 straps, and a core ring fed by
# straps from the pads. The ring takes TopMetal1 on its east and west sides, because the
# grid builder draws no pad straps for a ring on a single layer.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Metal5 straps run between two rails, because a strap over a rail blocks its stack to TopMetal1.
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MEMORY GRIDS
# The SRAM supply pins stand upright on Metal4, so close Metal5 straps cross them
# and the TopMetal1 straps above pick them up.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt
}

# OUTPUT
write_db $build_dir/4_pdn.odb
