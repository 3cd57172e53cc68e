# KIT
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set threads $::env(THREADS)
set top badalona_acq
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]   ;# constraints of func, shift or capture
set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
set core_utilization 0.52             ;# at 8 lanes, from which the outline was derived
set core_utilization_lanes16 0.527    ;# the 16-lane cells in the same outline
set core_side 1844.64                 ;# fixed at RTL freeze
set io_offset 140.0                   ;# seal ring (70) and bond pads (70) outside the pad cells
set pad_depth 180.0
set core_to_pads 42.88                ;# room for the core ring between the pads and the core
set macro_halo 20.0
set pin_channel 80.0                  ;# between the facing pins of a buffer pair
set back_gap 40.0                     ;# between the backs of two buffer pairs
set clock_corner_min 200.0            ;# free width west of the capture memories, about 250 in the plan
set clock_block u_core.u_clocks        ;# kept in that corner

# Pad order by side: west and east from south to north, north and south from west to east.
# Signal pads are named by their port, supply pads by their instance.
set pads(west) {
  rst_n capture_trigger u_pad_vdd_west_0 u_pad_vss_west_0 sample_clk sample_i[0]
  u_pad_iovdd_west u_pad_iovss_west sample_i[1] sample_q[0] sample_q[1]
}
set pads(north) {
  ring_clk ring_in u_pad_vdd_north_0 u_pad_vss_north_0 ring_latch u_pad_iovdd_north
  u_pad_iovss_north ring_out u_pad_vdd_north_1 u_pad_vss_north_1 done frontend_enable
}
set pads(east) {
  scan_in[0] scan_in[1] scan_in[2] u_pad_vdd_east_0 u_pad_vss_east_0 scan_in[3] scan_in[4]
  scan_in[5] u_pad_iovdd_east u_pad_iovss_east scan_in[6] scan_in[7] scan_en test_mode
}
set pads(south) {
  core_clk scan_out[0] u_pad_vdd_south_0 u_pad_vss_south_0 scan_out[1] scan_out[2]
  u_pad_iovdd_south u_pad_iovss_south scan_out[3] scan_out[4] scan_out[5]
  u_pad_vdd_south_1 u_pad_vss_south_1 scan_out[6] scan_out[7]
}
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set bond_pad_size 70.0

# POWER GRID
set rail_width 0.44
set ring_width 10.0
# Space between the two core rings, per ring layer. The north and south sides are TopMetal2, where
# two lines wider than 5 um that run side by side for more than 50 um keep 5 um apart (the kit's
# rule TM2.bR). The east and west sides are TopMetal1, which has no such rule.
set ring_spacing {5.0 4.0}            ;# TopMetal2, TopMetal1, as the ring's layers are listed
set ring_core_offset 4.0
set m5_width 0.8                      ;# wider straps push the rail stacks beside them away
set m5_pitch 75.6                     ;# 20 rows
set m5_offset 20.39                   ;# straps centred between two rails
set tm1_width 6.0
set tm1_pitch 75.6
set tm1_offset 20.0
set macro_m5_width 2.0
set macro_m5_pitch 12.0

# SCAN
set scan_chains 8
set scan_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set clock_gate sg13g2_slgcp_1
set tie_high sg13g2_tiehi
set tie_low sg13g2_tielo
set async_inputs {capture_trigger rst_n}
set scan_band 60.0                    ;# height of the serpentine bands within a chain

# PLACEMENT
set place_density 0.60
set signal_layers Metal1-Metal5
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CORNERS
# The slow views come from setup.tcl. The kit's SRAM views have no -40 C corner, so the fast
# corner takes their -55 C views.
set fast_libs {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
set slow_libs {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
set modes {func shift capture}

# CLOCK TREE
set cts_mode capture                  ;# every domain on core_clk through the test muxes
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8                ;# the kit's fanout limit
set cts_cluster_diameter 60.0
set cts_ndr root_only
set cts_max_skew 0.3                  ;# half the 0.6 ns limit, the rest for routing and repair
set setup_margin 0.05
set hold_margin 0.1                   ;# estimates read fast-corner hold 0.05 to 0.17 ns above the extraction

# ROUTING
# Metal2 carries most pin access and crowds first, so the global router leaves it the most room.
set layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                 ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap, which breaks M1.b

# ECO
set rc_corner_scale {slow 1.12 fast 0.88}   ;# capacitance of the sign-off's maximum and minimum RC corners
set eco_hold_margin 0.05              ;# new cells are timed on estimates until the layout is extracted again
