// Netlist bench that shifts a random pattern through every scan chain and checks it at each tail.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;           // bits compared at each tail
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_HALF_NS = 40.0 / 2;    // 25 MHz shift clock

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire ring_out;
  wire done;
  wire frontend_enable;
  wire [CHAINS-1:0] scan_out;

  // The sample and ring clocks are held, because test mode clocks both domains from core_clk.
  badalona_acq dut (
    .core_clk        (core_clk),
    .sample_clk      (1'b0),
    .ring_clk        (1'b0),
    .rst_n           (rst_n),
    .capture_trigger (1'b0),
    .sample_i        (2'b00),
    .sample_q        (2'b00),
    .ring_in         (1'b0),
    .ring_latch      (1'b0),
    .ring_out        (ring_out),
    .done            (done),
    .frontend_enable (frontend_enable),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(SHIFT_HALF_NS) core_clk = ~core_clk;

  // SHIFT
  // At falling edge k, tail i shows the bit that was driven at falling edge k - length[i].
  int length [CHAINS];
  int longest = 0;
  logic pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN-SHIFT FAIL: no +chain_length%0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN-SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end

    for (int edge_count = 0; edge_count < longest + CHECKED_BITS; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = edge_count - length[chain];

        if (sent >= 0 && sent < CHECKED_BITS) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== pattern[chain][sent]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d bit %0d: expected %b, scan_out %b", chain, sent, pattern[chain][sent],
                       scan_out[chain]);
          end
        end
        pattern[chain][edge_count] = $urandom_range(1);
        scan_in[chain] <= pattern[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknowns[chain]);
      if (compared[chain] != CHECKED_BITS || mismatches[chain] > 0 || unknowns[chain] > 0)
        failed++;
    end
    if (failed > 0)
      $error("SCAN-SHIFT FAIL: %0d of %0d chains did not return the pattern", failed, CHAINS);
    else
      $display("SCAN-SHIFT PASS: %0d chains returned %0d bits each after their lengths", CHAINS, CHECKED_BITS);
    $finish;
  end

endmodule
