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
  localparam int  SEARCHES = 2;
  localparam int  SEARCH_PASSES = 8;            // over both searches
  localparam int  FIRST_WINDOW_PASS = 1;        // pass 0 has no finished pass for the FFT
  localparam int  DRAIN_CYCLES = 4352;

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
  // Each grade has its own workload searches, in its own case folder.
  int          lanes;
  int          version;                 // ID [15:8]: 2 from release 2.2
  string       workload;
  logic [32:0] searches [64];

  task automatic load_workload();
    bit loaded;

    frontend.load({workload, "/samples.hex"}, loaded);
    foreach (searches[n])
      searches[n] = {1'b1, 32'h0};
    $readmemh({workload, "/searches.hex"}, searches);
    if (!loaded || searches[4 * (SEARCHES - 1) + 3][32]) begin
      $error("POWER-BENCH FAIL: cannot read the workload case in %s", workload);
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

  task automatic start_dump();
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
  endtask

  task automatic open_window(input realtime from);
    $display("FIGURE power_from_ns %0.3f", from);
  endtask

  // The dump runs on until the end of the run, and the window is cut out of it afterwards.
  task automatic close_window(input realtime to);
    $display("FIGURE power_to_ns %0.3f", to);
  endtask

  // The ID is read after the window has closed, to keep ring traffic out of the window.
  task automatic check_id();
    access(1'b0, REG_ID, 32'h0);
    access(1'b0, REG_ID, 32'h0);
    if (!response_valid || response[31:8] != {16'hBA0C, 8'(version)} || response[7:0] != 8'(lanes)) begin
      $error("POWER-BENCH FAIL: ID %08h, expected %0d lanes, version %0d", response, lanes, version);
      errors++;
    end
  endtask

  task automatic end_run();
    check_id();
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
    start_dump();
    open_window(from);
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
    start_dump();
    open_window(from);
    #(window_ns);
    close_window($realtime);
    expect_state("after the capture window", STATE_CAPTURE);
    end_run();
  endtask

  // PASS BOUNDARIES
  // The sequencer's cycle counter wraps from 4095 to 0 at the core clock edge that starts a pass, and
  // once more at the edge that ends the last pass with no search queued. Its flops are read from the
  // routed netlist half a cycle after each edge, when they have settled, and the edge is recorded.
  wire [11:0] pass_cycle = {
    dut.\u_core.u_sequencer.cycle[11] , dut.\u_core.u_sequencer.cycle[10] ,
    dut.\u_core.u_sequencer.cycle[9] , dut.\u_core.u_sequencer.cycle[8] ,
    dut.\u_core.u_sequencer.cycle[7] , dut.\u_core.u_sequencer.cycle[6] ,
    dut.\u_core.u_sequencer.cycle[5] , dut.\u_core.u_sequencer.cycle[4] ,
    dut.\u_core.u_sequencer.cycle[3] , dut.\u_core.u_sequencer.cycle[2] ,
    dut.\u_core.u_sequencer.cycle[1] , dut.\u_core.u_sequencer.cycle[0] };
  wire        in_pass = dut.\u_core.u_sequencer.in_pass ;

  int          core_cycles;
  realtime     core_rise;
  logic [11:0] last_pass_cycle;
  int          boundaries;
  realtime     boundary_ns [SEARCH_PASSES + 1];
  int          boundary_cycle [SEARCH_PASSES + 1];
  logic        boundary_in_pass [SEARCH_PASSES + 1];

  always @(posedge core_clk) begin
    core_cycles++;
    core_rise = $realtime;
  end

  always @(negedge core_clk) begin
    if (last_pass_cycle == 12'd4095 && pass_cycle == 12'd0 && boundaries <= SEARCH_PASSES) begin
      boundary_ns[boundaries] = core_rise;
      boundary_cycle[boundaries] = core_cycles;
      boundary_in_pass[boundaries] = in_pass;
      boundaries++;
    end
    last_pass_cycle = pass_cycle;
  end

  // SEARCH
  // The window runs from the start of pass 1 to the end of pass 7, all whole passes, with the FFT
  // transforming the pass before in each. The dump starts in pass 0 and runs past the window, whose
  // ends are cut later. No ring traffic falls inside the window.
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
    int      passes;
    int      spacing;
    int      window_cycles;

    load_workload();
    passes = 0;
    for (int search = 0; search < SEARCHES; search++)
      passes += int'(searches[4 * search + 2][31:0]);
    if (passes != SEARCH_PASSES) begin
      $error("POWER-BENCH FAIL: the workload queues %0d passes, expected %0d", passes, SEARCH_PASSES);
      $finish;
    end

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
    if (boundaries > FIRST_WINDOW_PASS) begin
      $error("POWER-BENCH FAIL: pass %0d had started before the second search was queued", boundaries - 1);
      errors++;
    end
    start_dump();

    limit = (SEARCH_PASSES + 2) * PASS * CORE_PERIOD + 100.0e3;
    fork
      wait (boundaries > SEARCH_PASSES);
      #(limit);
    join_any
    disable fork;
    if (boundaries <= SEARCH_PASSES) begin
      $error("POWER-BENCH FAIL: %0d of %0d pass boundaries found by %0.0f ns", boundaries, SEARCH_PASSES + 1,
             $realtime);
      errors++;
      end_run();
      return;
    end

    for (int boundary = 0; boundary <= SEARCH_PASSES; boundary++) begin
      if (boundary < SEARCH_PASSES)
        $display("bench: pass %0d starts at %0.3f ns, core cycle %0d", boundary, boundary_ns[boundary],
                 boundary_cycle[boundary]);
      else
        $display("bench: pass %0d ends at %0.3f ns, core cycle %0d", boundary - 1, boundary_ns[boundary],
                 boundary_cycle[boundary]);
      if (boundary_in_pass[boundary] !== (boundary < SEARCH_PASSES)) begin
        $error("POWER-BENCH FAIL: in_pass %b after pass boundary %0d", boundary_in_pass[boundary], boundary);
        errors++;
      end
      if (boundary > 0) begin
        spacing = boundary_cycle[boundary] - boundary_cycle[boundary - 1];
        if (spacing != PASS) begin
          $error("POWER-BENCH FAIL: pass %0d lasts %0d core cycles, expected %0d", boundary - 1, spacing, PASS);
          errors++;
        end
      end
    end

    window_cycles = boundary_cycle[SEARCH_PASSES] - boundary_cycle[FIRST_WINDOW_PASS];
    if (window_cycles % PASS != 0 || window_cycles / PASS != SEARCH_PASSES - FIRST_WINDOW_PASS) begin
      $error("POWER-BENCH FAIL: the window lasts %0d core cycles, not %0d whole passes", window_cycles,
             SEARCH_PASSES - FIRST_WINDOW_PASS);
      errors++;
    end
    $display("bench: window of passes %0d to %0d, %0d core cycles", FIRST_WINDOW_PASS, SEARCH_PASSES - 1,
             window_cycles);
    open_window(boundary_ns[FIRST_WINDOW_PASS]);
    close_window(boundary_ns[SEARCH_PASSES]);

    wait_state(STATE_IDLE, DRAIN_CYCLES * CORE_PERIOD + 50.0e3);
    if (response[24:16] != searches[4 * (SEARCHES - 1) + 2][8:0]) begin
      $error("POWER-BENCH FAIL: STATUS %08h after the search, expected %0d passes ended", response,
             searches[4 * (SEARCHES - 1) + 2][8:0]);
      errors++;
    end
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
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 8;
    if (!$value$plusargs("version=%d", version))
      version = 1;
    if (lanes != 8 && lanes != 16) begin
      $error("POWER-BENCH FAIL: %0d lanes, the grades have 8 or 16", lanes);
      $finish;
    end
    workload = lanes == 8 ? "tests/cases/workload" : "tests/cases/lanes16/workload";
    $display("bench: test %s, window %0.1f us, dump to %s", test_name, window_us, vcd_file);
    $display("bench: %0d lanes, workload from %s", lanes, workload);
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
