module tb_acq_fft;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_OUTPUTS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_negate = 1'b0;
  logic signed [11:0] in_re = '0;
  logic signed [11:0] in_im = '0;
  logic [5:0]  in_tag = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [6:0]  out_bin;
  logic signed [18:0] out_re;
  logic signed [18:0] out_im;
  logic [5:0]  out_tag;

  logic [33:0] stimulus [MAX_CYCLES];
  logic [52:0] expected [MAX_OUTPUTS];
  logic [31:0] counts [3];
  string       cases;

  int cycles;
  int outputs;
  int latency;
  int cycle;
  int received;
  int errors;
  int first_cycles [$];

  acq_fft dut (.*);

  always #5 clk = !clk;

  // STIMULUS AND CHECKS
  // Outputs are read and the next inputs applied on the falling edge, half a cycle from either register.
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        if (received >= outputs) begin
          $display("BENCH FAIL extra output at cycle %0d", cycle);
          errors++;
        end else if ({out_tag, out_bin, out_first, out_last, out_re, out_im} !== expected[received]) begin
          if (errors < 10) begin
            $display("mismatch at output %0d: tag %0d bin %0d first %b last %b (%0d, %0d), expected %h",
                     received, out_tag, out_bin, out_first, out_last, out_re, out_im, expected[received]);
          end
          errors++;
        end
        received++;
      end else if (out_first || out_last) begin
        $display("BENCH FAIL frame flag without out_valid at cycle %0d", cycle);
        errors++;
      end

      if (out_first) begin
        if (first_cycles.size() == 0 || cycle - first_cycles[0] != latency) begin
          $display("BENCH FAIL out_first at cycle %0d is not %0d cycles after an in_first", cycle, latency);
          errors++;
        end
        if (first_cycles.size() != 0) begin
          void'(first_cycles.pop_front());
        end
      end

      if (cycle < cycles) begin
        {in_valid, in_first, in_negate} = stimulus[cycle][33:31];
        in_tag = stimulus[cycle][29:24];
        in_re = stimulus[cycle][23:12];
        in_im = stimulus[cycle][11:0];
        if (in_first) begin
          first_cycles.push_back(cycle);
        end
      end
      cycle++;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fft";
    end
    $readmemh({cases, "/counts.hex"}, counts);
    cycles = counts[0];
    outputs = counts[1];
    latency = counts[2];
    if (cycles == 0 || cycles > MAX_CYCLES || outputs == 0 || outputs > MAX_OUTPUTS) begin
      $fatal(1, "BENCH FAIL vectors missing or too long in %s", cases);
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({cases, "/expected.hex"}, expected, 0, outputs - 1);

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    wait (cycle >= cycles);
    repeat (2) @(posedge clk);
    if (received != outputs) begin
      $display("BENCH FAIL %0d of %0d outputs received", received, outputs);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d outputs of %0d frames match the model", received, outputs / 128);
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
  end

  // WATCHDOG
  initial begin
    #(10 * (MAX_CYCLES + 100));
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
