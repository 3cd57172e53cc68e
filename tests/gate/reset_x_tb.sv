// Netlist bench that fails when a control output is unknown once rst_n has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 9.765625 / 2;
  localparam real SAMPLE_HALF_NS = 244.140625 / 2;
  localparam real RING_HALF_NS = 100.0 / 2;
  localparam real POWER_UP_NS = 200.0;         // clocks run on the unknown state before rst_n falls
  localparam real RESET_NS = 1000.0;           // minimum rst_n low time of the specification
  localparam int RUN_CYCLES = 400;             // core cycles after the release

  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic capture_trigger = 1'b0;
  logic [1:0] sample_i = 2'b00;
  logic [1:0] sample_q = 2'b00;
  logic ring_in = 1'b0;
  logic ring_latch = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire ring_out;
  wire done;
  wire frontend_enable;
  wire [7:0] scan_out;

  badalona_acq dut (
    .core_clk        (core_clk),
    .sample_clk      (sample_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .capture_trigger (capture_trigger),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .ring_in         (ring_in),
    .ring_latch      (ring_latch),
    .ring_out        (ring_out),
    .done            (done),
    .frontend_enable (frontend_enable),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The sample and ring clocks start a little apart from the core clock, as they would on a board.
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(SAMPLE_HALF_NS) sample_clk = ~sample_clk;
  end

  initial begin
    #7.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // STIMULUS
  // Random ring and sample data keep an unreset register from being flushed to a known value.
  always @(negedge ring_clk) ring_in <= $urandom_range(1);

  always @(negedge sample_clk) begin
    sample_i <= $urandom_range(3);
    sample_q <= $urandom_range(3);
  end

  // CHECK
  logic [10:0] controls;
  int unknown_samples = 0;

  assign controls = {ring_out, done, frontend_enable, scan_out};

  task automatic check_controls(input string phase);
    if ($isunknown(controls)) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("%0.3f ns %s: ring_out %b done %b frontend_enable %b scan_out %b", $realtime, phase, ring_out,
                 done, frontend_enable, scan_out);
    end
  endtask

  initial begin
    #(POWER_UP_NS);
    $display("controls before reset: %b", controls);
    rst_n = 1'b0;
    #(RESET_NS);
    check_controls("end of reset");
    #1.7;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      check_controls("after reset");
    end
    if (unknown_samples > 0) begin
      $error("RESET-X FAIL: a control output was unknown in %0d samples", unknown_samples);
    end else begin
      $display("RESET-X PASS: controls known from the end of reset through %0d core cycles", RUN_CYCLES);
    end
    $finish;
  end

endmodule
