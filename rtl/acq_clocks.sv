// Test clock muxes, root clock gates and reset synchronizers of the core.
module acq_clocks (
  input  logic core_clk,
  input  logic sample_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_reset_bit,
  input  logic sample_reset_bit,
  input  logic en_capture,
  input  logic en_mf,
  input  logic en_psum,
  input  logic en_fft,
  input  logic en_peak,
  input  logic en_bist,
  output logic clk_core,
  output logic clk_sample,
  output logic clk_ring,
  output logic clk_capture,
  output logic clk_mf,
  output logic clk_psum,
  output logic clk_fft,
  output logic clk_peak,
  output logic clk_bist,
  output logic fft_running,
  output logic rst_core_n,
  output logic rst_core_hs_n,
  output logic rst_sample_n,
  output logic rst_sample_hs_n,
  output logic rst_ring_n
);

  // CLOCK SELECTION
  assign clk_core = core_clk;

  acq_clock_mux u_mux_sample (
    .clk0   (sample_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (clk_sample)
  );

  acq_clock_mux u_mux_ring (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (clk_ring)
  );

  // RESETS
  // The reset bits come from ring flops that scan loads freely, so test mode masks them and rst_n alone
  // reaches the flops.
  logic core_reset_in_n;
  logic sample_reset_in_n;

  assign core_reset_in_n = rst_n & ~(core_reset_bit & ~test_mode);
  assign sample_reset_in_n = rst_n & ~(sample_reset_bit & ~test_mode);

  acq_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  acq_reset_sync u_rst_core_hs (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_hs_n)
  );

  acq_reset_sync u_rst_sample (
    .clk       (clk_sample),
    .rst_n_in  (sample_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sample_n)
  );

  acq_reset_sync u_rst_sample_hs (
    .clk       (clk_sample),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sample_hs_n)
  );

  acq_reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_n)
  );

  // ROOT ENABLE REGISTERS
  // These flops sit beside the gates but take the balanced clk_core, so the long path from the sequencer
  // ends here and the gate enable has most of a cycle.
  logic root_capture;
  logic root_mf;
  logic root_psum;
  logic root_fft;
  logic root_peak;
  logic root_bist;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      root_capture <= 1'b0;
      root_mf <= 1'b0;
      root_psum <= 1'b0;
      root_fft <= 1'b0;
      root_peak <= 1'b0;
      root_bist <= 1'b0;
    end else begin
      root_capture <= en_capture;
      root_mf <= en_mf;
      root_psum <= en_psum;
      root_fft <= en_fft;
      root_peak <= en_peak;
      root_bist <= en_bist;
    end
  end

  // ROOT GATES
  acq_clock_gate u_gate_capture (
    .clk     (clk_core),
    .enable  (root_capture),
    .scan_en (scan_en),
    .gclk    (clk_capture)
  );

  acq_clock_gate u_gate_mf (
    .clk     (clk_core),
    .enable  (root_mf),
    .scan_en (scan_en),
    .gclk    (clk_mf)
  );

  acq_clock_gate u_gate_psum (
    .clk     (clk_core),
    .enable  (root_psum),
    .scan_en (scan_en),
    .gclk    (clk_psum)
  );

  assign fft_running = root_fft;

  acq_clock_gate u_gate_fft (
    .clk     (clk_core),
    .enable  (root_fft),
    .scan_en (scan_en),
    .gclk    (clk_fft)
  );

  acq_clock_gate u_gate_peak (
    .clk     (clk_core),
    .enable  (root_peak),
    .scan_en (scan_en),
    .gclk    (clk_peak)
  );

  acq_clock_gate u_gate_bist (
    .clk     (clk_core),
    .enable  (root_bist),
    .scan_en (scan_en),
    .gclk    (clk_bist)
  );

endmodule
