// Chip top: pad ring, scan output gates and the acquisition core.

// The grade's lane count: 8 unless ACQ_LANES gives another (16 for the 16-lane grade).
`ifndef ACQ_LANES
`define ACQ_LANES 8
`endif

// The FFT's delay lines: shift registers unless ACQ_FFT_BANKED is 1 (banked, acq_fft_line).
`ifndef ACQ_FFT_BANKED
`define ACQ_FFT_BANKED 0
`endif

module badalona_acq (
  input  wire       core_clk,
  input  wire       sample_clk,
  input  wire       ring_clk,
  input  wire       rst_n,
  input  wire       capture_trigger,
  input  wire [1:0] sample_i,
  input  wire [1:0] sample_q,
  input  wire       ring_in,
  input  wire       ring_latch,
  output wire       ring_out,
  output wire       done,
  output wire       frontend_enable,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  wire       core_clk_pad;
  wire       sample_clk_pad;
  wire       ring_clk_pad;
  wire       rst_n_pad;
  wire       capture_trigger_pad;
  wire [1:0] sample_i_pad;
  wire [1:0] sample_q_pad;
  wire       ring_in_pad;
  wire       ring_latch_pad;
  wire       ring_out_core;
  wire       done_core;
  wire       frontend_enable_core;
  wire       test_mode_pad;
  wire       scan_en_pad;
  wire [7:0] scan_in_pad;
  wire [7:0] scan_out_core;
  wire [7:0] scan_out_gated;

  localparam int LANES = `ACQ_LANES;
  localparam bit FFT_BANKED = `ACQ_FFT_BANKED;

  // WEST SIDE
  acq_pad_in u_pad_sample_clk      (.pad(sample_clk),      .core(sample_clk_pad));
  acq_pad_in u_pad_sample_i_0      (.pad(sample_i[0]),     .core(sample_i_pad[0]));
  acq_pad_in u_pad_sample_i_1      (.pad(sample_i[1]),     .core(sample_i_pad[1]));
  acq_pad_in u_pad_sample_q_0      (.pad(sample_q[0]),     .core(sample_q_pad[0]));
  acq_pad_in u_pad_sample_q_1      (.pad(sample_q[1]),     .core(sample_q_pad[1]));
  acq_pad_in u_pad_capture_trigger (.pad(capture_trigger), .core(capture_trigger_pad));
  acq_pad_in u_pad_rst_n           (.pad(rst_n),           .core(rst_n_pad));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // NORTH SIDE
  acq_pad_in  u_pad_ring_clk        (.pad(ring_clk),             .core(ring_clk_pad));
  acq_pad_in  u_pad_ring_in         (.pad(ring_in),              .core(ring_in_pad));
  acq_pad_in  u_pad_ring_latch      (.pad(ring_latch),           .core(ring_latch_pad));
  acq_pad_out u_pad_ring_out        (.core(ring_out_core),        .pad(ring_out));
  acq_pad_out u_pad_done            (.core(done_core),            .pad(done));
  acq_pad_out u_pad_frontend_enable (.core(frontend_enable_core), .pad(frontend_enable));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // EAST SIDE
  for (genvar i = 0; i < 8; i++) begin : g_scan_in
    acq_pad_in u_pad (.pad(scan_in[i]), .core(scan_in_pad[i]));
  end
  acq_pad_in u_pad_scan_en   (.pad(scan_en),   .core(scan_en_pad));
  acq_pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_pad));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // SOUTH SIDE
  acq_pad_in u_pad_core_clk (.pad(core_clk), .core(core_clk_pad));

  // Each chain tail is forced to 0 outside test mode, so the func budget never sees it.
  // The core ties scan_out low until the chains are stitched, and the stitch puts this gate
  // back beside the pad.
  assign scan_out_gated = scan_out_core & {8{test_mode_pad}};

  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    acq_pad_out u_pad (.core(scan_out_gated[i]), .pad(scan_out[i]));
  end

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // CORE
  acq_core #(
    .LANES      (LANES),
    .FFT_BANKED (FFT_BANKED)
  ) u_core (
    .core_clk        (core_clk_pad),
    .sample_clk      (sample_clk_pad),
    .ring_clk        (ring_clk_pad),
    .rst_n           (rst_n_pad),
    .capture_trigger (capture_trigger_pad),
    .sample_i        (sample_i_pad),
    .sample_q        (sample_q_pad),
    .ring_in         (ring_in_pad),
    .ring_latch      (ring_latch_pad),
    .ring_out        (ring_out_core),
    .done            (done_core),
    .frontend_enable (frontend_enable_core),
    .test_mode       (test_mode_pad),
    .scan_en         (scan_en_pad),
    .scan_in         (scan_in_pad),
    .scan_out        (scan_out_core)
  );

endmodule
