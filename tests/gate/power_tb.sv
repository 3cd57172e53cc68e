// Netlist bench that dumps the activity of one power window: full search, capture or armed idle.
`timescale 1ns / 1ps

module power_tb;

  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_SEARCH_PRN    = 7'h02;
  localparam logic [6:0] REG_SEARCH_OFFSET = 7'h03;
  localparam logic [6:0] REG_SEARCH_PASSES = 7'h04;
  localparam logic [6:0] REG_CODE_NCO      = 7'h05;
  localparam logic [6:0] REG_COMMAND       = 7'h06;
  localparam logic [6:0] REG_STATUS        = 7'h08;

  localparam int CMD_ARM    = 1;
  localparam int CMD_SEARCH = 2;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_ARMED   = 1;
  localparam int STATE_CAPTURE = 2;
  localparam int STATE_SEARCH  = 3;

  localparam real CORE_PERIOD = 9.765625;
  localparam real RING_PERIOD = 100.0;
  localparam real REAL_SAMPLE_PERIOD = 244.140625;
  localparam real FAST_SAMPLE_PERIOD = 40.0;    // a quarter of the core clock, for the capture ahead of a search
  localparam real RESET_NS = 1000.0;
  localparam int  PASS = 4096;
  localparam int  COPY_LATENCY = 80;            // core cycles for the ring's copy of the status
  localparam int  SEARCHES = 2;
  localparam int  WINDOW_PASSES = 8;            // from the end of pass 0 to the end of pass 7

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  wire        sample_clk;
  wire  [1:0] sample_i;
  wire  [1:0] sample_q;
  wire        capture_trigger;
  wire        ring_in;
  wire        ring_latch;
  wire        ring_out;
  wire        done;
  wire        frontend_enable;
  wire  [7:0] scan_out;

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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  acq_ring_host host (
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_out   (ring_out),
    .ring_in    (ring_in),
    .ring_latch (ring_latch)
  );

  acq_frontend frontend (
    .sample_clk      (sample_clk),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .capture_trigger (capture_trigger)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.17;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // RING ACCESS
  // A frame returns the response of the frame before it, latched at response_time.
  logic [31:0] response;
  realtime     response_time;
  bit          response_valid;
  int          errors;

  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data);
    host.request_frame = {write, address, data};
    host.request = 1'b1;
    wait (!host.request);
    response = host.reply[31:0];
    response_time = host.reply_time;
    response_valid = host.reply_valid;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] value);
    access(1'b1, address, value);
  endtask

  // The host records the latch time in its own process at that edge, so it is read a little later.
  task automatic command(input int code, output realtime latched);
    write(REG_COMMAND, 32'(code));
    host.wait_latch();
    #(1.0);
    latched = host.latched_time;
  endtask

  // Polls STATUS until its state field reads the given state.
  task automatic wait_state(input int state, input realtime timeout);
    realtime limit;

    limit = $realtime + timeout;
    access(1'b0, REG_STATUS, 32'h0);
    forever begin
      access(1'b0, REG_STATUS, 32'h0);
      if (response_valid && response[2:0] == 3'(state))
        break;
      if ($realtime > limit) begin
        $error("POWER-BENCH FAIL: STATUS %08h, waited %0.0f ns for state %0d", response, timeout, state);
        errors++;
        break;
      end
    end
  endtask

  // Reads STATUS once and fails unless its state field reads the given state.
  task automatic expect_state(input string where, input int state);
    access(1'b0, REG_STATUS, 32'h0);
    access(1'b0, REG_ID, 32'h0);
    if (!response_valid || response[2:0] != 3'(state)) begin
      $error("POWER-BENCH FAIL: STATUS %08h %s, expected state %0d", response, where, state);
      errors++;
    end
  endtask

  // CASE
  logic [32:0] searches [64];

  task automatic load_workload();
    bit loaded;

    frontend.load("tests/cases/workload/samples.hex", loaded);
    foreach (searches[n])
      searches[n] = {1'b1, 32'h0};
    $readmemh("tests/cases/workload/searches.hex", searches);
    if (!loaded || searches[4 * (SEARCHES - 1) + 3][32]) begin
      $error("POWER-BENCH FAIL: cannot read the workload case in tests/cases/workload");
      $finish;
    end
  endtask

  // POWER-UP
  task automatic power_up(input realtime sample_period);
    frontend.start(sample_period, 1.9);
    #(500.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    host.resume_after_reset();
    write(REG_CONTROL, 32'h4);
  endtask

  // Arms the part and raises the trigger, with the snapshot aligned to it. Returns at sample 0.
  task automatic start_capture(output realtime first_sample);
    realtime armed;

    command(CMD_ARM, armed);
    fork
      frontend.trigger_at(armed + 1500.0, 1'b1, 3);
    join_none
    wait (frontend.first_seen && frontend.trigger_time > armed);
    first_sample = frontend.first_time;
  endtask

  // WINDOW
  string   vcd_file;
  realtime window_ns;

  task automatic dump_from(input realtime from);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    $display("FIGURE power_from_ns %0.3f", from);
  endtask

  // The dump runs on until the end of the run, and the window is cut out of it afterwards.
  task automatic close_window(input realtime to);
    $display("FIGURE power_to_ns %0.3f", to);
  endtask

  task automatic end_run();
    $dumpflush;
    if (errors == 0)
      $display("POWER-BENCH PASS");
    $finish;
  endtask

  // IDLE
  task automatic run_idle();
    realtime armed;
    realtime from;

    power_up(REAL_SAMPLE_PERIOD);
    command(CMD_ARM, armed);
    from = armed + 5000.0;
    #(from - $realtime);
    dump_from(from);
    #(window_ns);
    close_window($realtime);
    if (done !== 1'b0 || frontend_enable !== 1'b1) begin
      $error("POWER-BENCH FAIL: done %b frontend_enable %b in armed idle", done, frontend_enable);
      errors++;
    end
    expect_state("after the idle window", STATE_ARMED);
    end_run();
  endtask

  // CAPTURE
  task automatic run_capture();
    realtime first_sample;
    realtime from;

    load_workload();
    power_up(REAL_SAMPLE_PERIOD);
    start_capture(first_sample);
    from = first_sample + 2000.0;
    #(from - $realtime);
    dump_from(from);
    #(window_ns);
    close_window($realtime);
    expect_state("after the capture window", STATE_CAPTURE);
    end_run();
  endtask

  // SEARCH
  // Pass ends are found from STATUS.pass_count, which restarts with each search. The last count of a
  // search shows only during the lead-in of the queued one, shorter than a frame, so a count that
  // falls adds the passes of the search that ended. The window opens when a read has shown pass 0
  // ended, and closes at the latch of the last read that had not yet seen pass 7 end, less the copy
  // latency. The dump runs one read past the window and the tail is cut later.
  task automatic program_search(input int search);
    write(REG_SEARCH_PRN, searches[4 * search][31:0]);
    write(REG_SEARCH_OFFSET, searches[4 * search + 1][31:0]);
    write(REG_SEARCH_PASSES, searches[4 * search + 2][31:0]);
    write(REG_CODE_NCO, searches[4 * search + 3][31:0]);
  endtask

  task automatic run_search();
    realtime first_sample;
    realtime latched;
    realtime limit;
    realtime unseen;
    int      base;
    int      search;
    int      count;
    int      last_count;
    int      ended;

    load_workload();
    power_up(FAST_SAMPLE_PERIOD);
    start_capture(first_sample);
    wait_state(STATE_IDLE, 32768 * FAST_SAMPLE_PERIOD + 50.0e3);
    if (!response[3]) begin
      $error("POWER-BENCH FAIL: no snapshot after the capture, STATUS %08h", response);
      $finish;
    end

    // The sample clock returns to its real rate for the search, whose power it is part of.
    frontend.period = REAL_SAMPLE_PERIOD;

    program_search(0);
    command(CMD_SEARCH, latched);
    program_search(1);
    command(CMD_SEARCH, latched);

    base = 0;
    search = 0;
    last_count = 0;
    ended = 0;
    unseen = latched;
    limit = $realtime + (WINDOW_PASSES + 2) * PASS * CORE_PERIOD + 100.0e3;
    access(1'b0, REG_STATUS, 32'h0);
    while (ended < WINDOW_PASSES) begin
      if ($realtime > limit) begin
        $error("POWER-BENCH FAIL: %0d pass ends seen by %0.0f ns", ended, $realtime);
        errors++;
        break;
      end
      access(1'b0, REG_STATUS, 32'h0);
      if (!response_valid)
        continue;
      count = int'(response[24:16]);
      if (count < last_count) begin
        base += int'(searches[4 * search + 2][31:0]);
        search++;
      end
      last_count = count;
      if (base + count > ended) begin
        if (ended == 0 && base + count == 1)
          dump_from($realtime);
        else if (ended == 0) begin
          $error("POWER-BENCH FAIL: the first pass end seen already counts %0d passes", base + count);
          errors++;
        end
        ended = base + count;
        $display("bench: %0d passes ended by %0.3f ns, STATUS %08h", ended, response_time, response);
      end
      if (ended < WINDOW_PASSES)
        unseen = response_time;
    end
    if (response[2:0] != 3'(STATE_SEARCH) && response[2:0] != 3'(STATE_IDLE)) begin
      $error("POWER-BENCH FAIL: STATUS %08h at the end of the window", response);
      errors++;
    end
    close_window(unseen - COPY_LATENCY * CORE_PERIOD);
    end_run();
  endtask

  // MAIN
  string test_name;
  real   window_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "search";
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "power.vcd";
    if (!$value$plusargs("window_us=%f", window_us))
      window_us = 400.0;
    window_ns = window_us * 1000.0;
    $display("bench: test %s, window %0.1f us, dump to %s", test_name, window_us, vcd_file);
    case (test_name)
      "search":  run_search();
      "capture": run_capture();
      "idle":    run_idle();
      default: begin
        $error("POWER-BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
