`ifndef ACQ_LANES
`define ACQ_LANES 8
`endif

module badalona_acq_tb;

  // REGISTERS AND COMMANDS
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_SEARCH_PRN    = 7'h02;
  localparam logic [6:0] REG_SEARCH_OFFSET = 7'h03;
  localparam logic [6:0] REG_SEARCH_PASSES = 7'h04;
  localparam logic [6:0] REG_CODE_NCO      = 7'h05;
  localparam logic [6:0] REG_COMMAND       = 7'h06;
  localparam logic [6:0] REG_STATUS        = 7'h08;
  localparam logic [6:0] REG_BIST          = 7'h09;
  localparam logic [6:0] REG_SIGNATURE     = 7'h0A;
  localparam logic [6:0] REG_SIGNATURE_TAG = 7'h0B;
  localparam logic [6:0] REG_PASS_CYCLES   = 7'h0C;
  localparam logic [6:0] REG_RESULT        = 7'h10;

  localparam int CMD_ARM         = 1;
  localparam int CMD_SEARCH      = 2;
  localparam int CMD_ABORT       = 3;
  localparam int CMD_BIST        = 4;
  localparam int CMD_RELEASE     = 5;
  localparam int CMD_CLEAR_FLAGS = 6;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_ARMED   = 1;
  localparam int STATE_CAPTURE = 2;
  localparam int STATE_SEARCH  = 3;
  localparam int STATE_BIST    = 4;

  localparam logic [31:0] S_STATE        = 32'h0000_0007;
  localparam logic [31:0] S_SNAPSHOT     = 32'h0000_0008;
  localparam logic [31:0] S_QUEUED       = 32'h0000_0010;
  localparam logic [31:0] S_READY        = 32'h0000_0020;
  localparam logic [31:0] S_OVERRUN      = 32'h0000_0040;
  localparam logic [31:0] S_CMD_REFUSED  = 32'h0000_0080;
  localparam logic [31:0] S_RING_REFUSED = 32'h0000_0100;
  localparam logic [31:0] S_CORE_RESET   = 32'h0000_0200;
  localparam logic [31:0] S_SAMPLE_RESET = 32'h0000_0400;
  localparam logic [31:0] S_SEQ          = 32'h0000_F000;
  localparam logic [31:0] S_PASSES       = 32'h01FF_0000;
  localparam logic [31:0] S_DEFINED      = 32'h01FF_F7FF;
  localparam logic [31:0] S_FLAGS        = 32'h0000_07FF;

  localparam int          LANES          = `ACQ_LANES;
  localparam logic [31:0] ID_VALUE       = {16'hBA0C, 8'h01, 8'(LANES)};
  localparam int          MAX_PASSES     = 2048 / LANES;
  localparam int          PASS           = 4096;           // core cycles of a matched-filter pass
  localparam int          COPY_LATENCY   = 80;             // core cycles for the ring to follow the core
  localparam int          RESULT_LATENCY = 200;            // core cycles after the pass that ends a search
  localparam int          LEAD_IN        = 158;            // core cycles from a SEARCH to its first pass
  localparam int          COMMAND_DELAY  = 4;              // core cycles from a latch edge to the core
  localparam int          QUEUE_DEADLINE = 3939;           // last pass cycle that queues without a lead-in
  localparam int          SNAPSHOT       = 32768;
  localparam string       CASES          = LANES == 8 ? "tests/cases/" : "tests/cases/lanes16/";

  localparam realtime     REAL_SAMPLE_PERIOD = 244.140625;
  // Simulation-time shortcut: the capture works with any sample clock up to a quarter of the core
  // clock, so most runs take their samples at 40 ns.
  localparam realtime     FAST_SAMPLE_PERIOD = 40.0;
  localparam realtime     RING_PERIOD        = 100.0;
  localparam realtime     FRAME              = 41.0 * RING_PERIOD;
  localparam realtime     RESET_LENGTH       = 1000.0;  // shortest rst_n pulse

  // PINS
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // In test mode the ring is clocked by core_clk, so the host drives its frames on core_clk too.
  wire host_clk = test_mode ? core_clk : ring_clk;

  acq_ring_host host (
    .ring_clk   (host_clk),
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

  // BENCH STATE
  string       test_name;
  int unsigned seed;
  realtime     core_period = 9.765625;
  int          errors;
  bit          judged;                 // outputs are judged once the first reset has acted
  bit          core_clock_stopped;
  realtime     ring_delay;             // added once to the next low phase of ring_clk
  realtime     reset_fall_time = -1000.0;

  int          done_rises;
  realtime     done_rise_time;
  realtime     done_fall_time;

  // Counts that the bench keeps to know the expected tags and sequence numbers
  int          searches_started;
  int          results_received;
  int          passes_ended;
  bit          pass_cycles_from_reset;

  logic [39:0] response;
  logic [39:0] response_frame;
  realtime     response_time;
  bit          response_valid;
  realtime     read_time;

  // CASE FILES
  logic [32:0] case_searches [64];
  logic [32:0] case_results [128];
  logic [32:0] case_signatures [512];
  int          case_search_count;
  int          case_signature_count;
  string       case_name;

  // CLOCKS
  // Edges are placed on an exact grid, so that the rounding of each delay does not add up.
  initial begin
    realtime next;

    #(0.731 + 0.001 * $urandom_range(0, 5000));
    next = $realtime;
    forever begin
      if (!core_clock_stopped)
        core_clk = 1'b1;
      next += core_period / 2.0;
      #(next - $realtime);
      core_clk = 1'b0;
      next += core_period / 2.0;
      #(next - $realtime);
    end
  end

  initial begin
    realtime next;

    #(3.17 + 0.001 * $urandom_range(0, 90000));
    next = $realtime;
    forever begin
      ring_clk = 1'b1;
      next += RING_PERIOD / 2.0;
      #(next - $realtime);
      ring_clk = 1'b0;
      next += RING_PERIOD / 2.0 + ring_delay;
      ring_delay = 0.0;
      #(next - $realtime);
    end
  end

  // PORT MONITORS
  // The ring outputs are sampled 41 ns after each rising ring clock edge and again just before the
  // next one. They may change only in the first 40 ns, or when rst_n clears them. done is timed by the
  // edge after which it changed.
  logic [2:0] outputs_early;
  logic [2:0] outputs_late;
  bit         done_seen;

  always @(posedge ring_clk) begin
    realtime edge_time;
    bit      reset_between;

    edge_time = $realtime;
    #(41.0);
    outputs_early = {ring_out, done, frontend_enable};
    if (done && !done_seen) begin
      done_rises++;
      done_rise_time = edge_time;
    end else if (!done && done_seen) begin
      done_fall_time = edge_time;
    end
    done_seen = done;
    #(RING_PERIOD - 43.0);
    outputs_late = {ring_out, done, frontend_enable};
    reset_between = !rst_n || reset_fall_time > edge_time;
    if (judged && !test_mode && !reset_between && outputs_late !== outputs_early)
      fail($sformatf("ring outputs changed later than 40 ns after the ring clock edge (%03b, then %03b)",
                     outputs_early, outputs_late));
  end

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  // scan_out is held at 0 while test_mode is 0
  always @(posedge core_clk) begin
    if (!test_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out is %02h with test_mode low", scan_out));
  end

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // The messages are built in functions of their own, so that each check compiles to a call.
  function automatic string value_problem(input string what, input logic [31:0] got, input logic [31:0] want);
    /* verilator no_inline_task */
    return got === want ? "" : $sformatf("%s is %08h, expected %08h", what, got, want);
  endfunction

  function automatic string status_text(input logic [31:0] s);
    /* verilator no_inline_task */
    return $sformatf("state %0d snapshot %0d queued %0d ready %0d overrun %0d cmd_refused %0d ring_refused %0d core_reset %0d sample_reset %0d seq %0d passes %0d",
                     s[2:0], s[3], s[4], s[5], s[6], s[7], s[8], s[9], s[10], s[15:12], s[24:16]);
  endfunction

  function automatic string status_problem(input string where, input logic [31:0] s, input logic [31:0] mask,
                                           input logic [31:0] want);
    /* verilator no_inline_task */
    if ((s & ~S_DEFINED) != 0)
      return $sformatf("%s: STATUS %08h has unused bits set", where, s);
    if ((s & mask) !== (want & mask))
      return $sformatf("%s: STATUS %08h (%s), expected %08h under mask %08h", where, s, status_text(s), want & mask, mask);
    return "";
  endfunction

  function automatic void check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail(value_problem(what, got, want));
  endfunction

  function automatic void check_status(input string where, input logic [31:0] s, input logic [31:0] mask,
                                       input logic [31:0] want);
    string problem;

    problem = status_problem(where, s, mask, want);
    if (problem != "")
      fail(problem);
  endfunction

  function automatic logic [31:0] state_word(input int state);
    return 32'(state);
  endfunction

  function automatic logic [31:0] seq_word(input int count);
    return 32'(count % 16) << 12;
  endfunction

  // RING ACCESS
  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] data);
    host.request_frame = {write, address, data};
    host.request = 1'b1;
    wait (!host.request);
    response = host.reply;
    response_frame = host.reply_frame;
    response_time = host.reply_time;
    response_valid = host.reply_valid;
    if (response_valid && response_frame[39:32] == {1'b0, REG_ID})
      check("ID", response[31:0], ID_VALUE);
  endtask

  // Each read goes through one process, so that the simulator builds the two frames once and not at
  // every call. Search runs do the same further down.
  logic [6:0]  read_address;
  logic [31:0] read_value;
  bit          read_request;

  always begin
    wait (read_request);
    access(1'b0, read_address, 32'h0);
    access(1'b0, REG_ID, 32'h0);
    if (!response_valid)
      fail($sformatf("no response to the read of %02h", read_address));
    read_value = response[31:0];
    read_time = response_time;
    read_request = 1'b0;
  end

  task automatic read(input logic [6:0] address, output logic [31:0] value);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    value = read_value;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] value);
    access(1'b1, address, value);
  endtask

  // Issues a command and returns at its latch edge.
  task automatic command(input int code, output realtime latched);
    write(REG_COMMAND, 32'(code));
    host.wait_latch();
    latched = host.latched_time;
  endtask

  task automatic send(input int code);
    realtime latched;

    command(code, latched);
  endtask

  task automatic read_status(output logic [31:0] s);
    read(REG_STATUS, s);
  endtask

  task automatic expect_status(input string where, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] s;

    read_status(s);
    check_status(where, s, mask, want);
  endtask

  // Reads a list of registers in back-to-back frames.
  task automatic read_list(input logic [6:0] addresses [], output logic [31:0] values []);
    values = new[addresses.size()];
    for (int n = 0; n <= addresses.size(); n++) begin
      access(1'b0, n < addresses.size() ? addresses[n] : REG_ID, 32'h0);
      if (n > 0) begin
        if (!response_valid)
          fail($sformatf("no response to the read of %02h", addresses[n - 1]));
        values[n - 1] = response[31:0];
      end
    end
  endtask

  // Polls STATUS until the masked bits match or the time runs out.
  task automatic wait_status(input string where, input logic [31:0] mask, input logic [31:0] want,
                             input realtime timeout, output logic [31:0] s);
    realtime limit;

    limit = $realtime + timeout;
    access(1'b0, REG_STATUS, 32'h0);
    forever begin
      access(1'b0, REG_STATUS, 32'h0);
      s = response[31:0];
      if (response_valid && (s & mask) == (want & mask)) begin
        read_time = response_time;
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS stayed %08h (%s), waiting for %08h under mask %08h", where, s, status_text(s),
                       want & mask, mask));
        break;
      end
    end
    access(1'b0, REG_ID, 32'h0);
  endtask

  // Reads STATUS in a frame that latches no earlier than the given time.
  task automatic status_at(input realtime when, output logic [31:0] s);
    host.hold_until_latch(when, RING_PERIOD);
    read_status(s);
  endtask

  // RESETS
  task automatic clear_counts();
    searches_started = 0;
    results_received = 0;
    passes_ended = 0;
    pass_cycles_from_reset = 1'b1;
  endtask

  // rst_n low for the given time from a random phase of every clock, then the host waits for the
  // first edge at which the ring takes frames.
  task automatic chip_reset(input realtime low_time);
    host.wait_latch();
    #(0.37 + 0.1 * $urandom_range(0, 997));
    rst_n = 1'b0;
    clear_counts();
    #(low_time);
    if (ring_out !== 1'b0 || done !== 1'b0 || frontend_enable !== 1'b0)
      fail($sformatf("in reset ring_out %b done %b frontend_enable %b", ring_out, done, frontend_enable));
    rst_n = 1'b1;
    judged = 1'b1;
    host.resume_after_reset();
  endtask

  // Random activity on every input before the first reset.
  task automatic scramble(input realtime duration);
    realtime limit;

    limit = $realtime + duration;
    fork
      host.scramble(limit);
      begin
        while ($realtime < limit) begin
          #(20.0 + 0.1 * $urandom_range(0, 5000));
          frontend.set_trigger(1'($urandom));
        end
        frontend.set_trigger(1'b0);
      end
    join
  endtask

  task automatic power_up(input realtime sample_period);
    frontend.start(sample_period, 1.9 + 0.001 * $urandom_range(0, 30000));
    scramble(2000.0 + 10.0 * $urandom_range(0, 400));
    chip_reset(RESET_LENGTH);
  endtask

  // CASES
  string       path_list [3] = '{"searches.hex", "results.hex", "signatures.hex"};

  task automatic load_case(input string name);
    bit   loaded;
    int   file;
    int   results;
    string path;

    case_name = name;
    frontend.load({CASES, name, "/samples.hex"}, loaded);
    if (!loaded)
      fail({"cannot read ", CASES, name, "/samples.hex"});
    foreach (case_searches[n])
      case_searches[n] = {1'b1, 32'h0};
    foreach (case_results[n])
      case_results[n] = {1'b1, 32'h0};
    foreach (case_signatures[n])
      case_signatures[n] = {1'b1, 32'h0};
    foreach (path_list[n]) begin
      path = {CASES, name, "/", path_list[n]};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail({"cannot read ", path});
        continue;
      end
      $fclose(file);
      case (n)
        0: $readmemh(path, case_searches);
        1: $readmemh(path, case_results);
        2: $readmemh(path, case_signatures);
      endcase
    end
    case_search_count = 0;
    while (case_search_count < 16 && !case_searches[4 * case_search_count][32])
      case_search_count++;
    results = 0;
    while (results < 128 && !case_results[results][32])
      results++;
    case_signature_count = 0;
    while (case_signature_count < 512 && !case_signatures[case_signature_count][32])
      case_signature_count++;
    if (case_search_count == 0 || results != 16 * case_search_count
        || case_signature_count < total_passes(case_search_count))
      fail($sformatf("case %s has %0d searches, %0d result words and %0d signatures", name, case_search_count,
                     results, case_signature_count));
  endtask

  function automatic int case_passes(input int search);
    return int'(case_searches[4 * search + 2][31:0]);
  endfunction

  function automatic int total_passes(input int searches);
    int passes;

    passes = 0;
    for (int search = 0; search < searches; search++)
      passes += case_passes(search);
    return passes;
  endfunction

  task automatic program_search(input logic [31:0] prn, input logic [31:0] offset, input logic [31:0] passes,
                                input logic [31:0] nco);
    write(REG_SEARCH_PRN, prn);
    write(REG_SEARCH_OFFSET, offset);
    write(REG_SEARCH_PASSES, passes);
    write(REG_CODE_NCO, nco);
  endtask

  task automatic program_case_search(input int search);
    program_search(case_searches[4 * search][31:0], case_searches[4 * search + 1][31:0],
                   case_searches[4 * search + 2][31:0], case_searches[4 * search + 3][31:0]);
  endtask

  // CAPTURE
  realtime capture_first_time;
  realtime capture_period;

  // Arms the part, waits for the trigger window to open and raises the trigger with the snapshot
  // aligned to it. Returns once sample 0 has been taken.
  task automatic start_capture(input realtime extra_wait);
    realtime     armed;
    logic [31:0] s;

    command(CMD_ARM, armed);
    read_status(s);
    check_status("after ARM", s, S_STATE | S_SNAPSHOT | S_CMD_REFUSED | S_RING_REFUSED, state_word(STATE_ARMED));
    fork
      frontend.trigger_at(armed + 1500.0 + extra_wait + 0.1 * $urandom_range(0, 3000), 1'b1, 3);
    join_none
    wait (frontend.first_seen && frontend.trigger_time > armed);
    capture_first_time = frontend.first_time;
    capture_period = frontend.period;
  endtask

  // The capture must still run before its last sample, and must have ended with snapshot_valid set
  // 8 ms (32,768 sample periods) plus 2 us after the trigger, plus the ring's copy latency.
  task automatic finish_capture(input string where);
    logic [31:0] s;
    realtime     last_sample;
    realtime     latest_end;

    last_sample = capture_first_time + (SNAPSHOT - 1) * capture_period;
    latest_end = capture_first_time - 2.0 * capture_period + SNAPSHOT * capture_period + 2000.0
                 + COPY_LATENCY * core_period;
    status_at(last_sample - 3.0 * RING_PERIOD, s);
    if (read_time > last_sample)
      fail($sformatf("%s: bench placed the read after the last sample", where));
    check_status({where, ", before the last sample"}, s, S_STATE | S_SNAPSHOT, state_word(STATE_CAPTURE));
    status_at(latest_end, s);
    check_status({where, ", after the capture"}, s, S_STATE | S_SNAPSHOT | S_QUEUED | S_CMD_REFUSED,
                 state_word(STATE_IDLE) | S_SNAPSHOT);
    frontend.unalign();
  endtask

  task automatic capture_case(input string where);
    start_capture(0.0);
    finish_capture(where);
  endtask

  // SEARCHES
  // Pass ends are found by polling SIGNATURE_TAG (STATUS for the first pass, whose tag may equal the
  // one before), then SIGNATURE and PASS_CYCLES are read. A signature counts once a later tag read
  // shows the same pass. Result sets are read while done is high, at most four reads between two tag
  // polls, so that every signature is read and confirmed within its pass. Near the predicted end of
  // the last pass only tags are read, which keeps the bracket on that end to one frame.
  localparam int P_NONE   = 0;
  localparam int P_POLL_S = 1;
  localparam int P_POLL_T = 2;
  localparam int P_TAG    = 3;
  localparam int P_SIG    = 4;
  localparam int P_PC     = 5;
  localparam int P_RESULT = 6;
  localparam int P_RSTAT  = 7;
  localparam int P_REL    = 8;
  localparam int P_QUEUE  = 9;

  int          run_passes;
  int          run_pass_number [512];
  logic [31:0] run_pass_tag [512];
  realtime     pass_seen_time [512];
  realtime     pass_unseen_time [512];
  logic [31:0] pass_cycles_value [512];
  bit          pass_cycles_read [512];
  realtime     run_start_time;
  realtime     run_done_rise [4];
  realtime     run_release_time [4];
  logic [31:0] run_final_status;

  // Runs one search, or two with the second queued behind the first, from the loaded case. A
  // refused command can be sent while the first search runs, and its refusal is checked.
  int          search_first;
  int          search_count;
  int          search_refused;
  realtime     search_queue_delay;
  int          search_queue_cycle;
  bit          search_request;

  always begin
    wait (search_request);
    search_body(search_first, search_count, search_refused, search_queue_delay, search_queue_cycle);
    search_request = 1'b0;
  end

  task automatic run_searches(input int first, input int count, input int refused_code);
    run_queued_late(first, count, refused_code, 0.0);
  endtask

  // As run_searches, with the SEARCH of the second search latched no earlier than queue_delay after
  // the first.
  task automatic run_queued_late(input int first, input int count, input int refused_code,
                                 input realtime queue_delay);
    search_first = first;
    search_count = count;
    search_refused = refused_code;
    search_queue_delay = queue_delay;
    search_queue_cycle = -1;
    search_request = 1'b1;
    wait (!search_request);
  endtask

  // As run_searches, with the SEARCH of the second search reaching the core in the given cycle of the
  // last pass of the first. Both commands take the same core cycles from their latch edges to the core,
  // so the second is latched a whole number of core cycles after the first, and ring_clk is delayed
  // once to put a latch edge there.
  task automatic run_queued_at(input int first, input int cycle);
    search_first = first;
    search_count = 2;
    search_refused = 0;
    search_queue_delay = 0.0;
    search_queue_cycle = cycle;
    search_request = 1'b1;
    wait (!search_request);
  endtask

  task automatic search_body(input int first, input int count, input int refused_code,
                             input realtime queue_delay, input int queue_cycle);
    int          sent;
    int          sent_index;
    int          previous;
    int          previous_index;
    int          found;
    int          confirm;
    bit          need_tag;
    bit          need_sig;
    bit          need_pc;
    bit          need_confirm;
    bit          first_seen;
    logic [31:0] last_tag;
    realtime     unseen;
    realtime     last_end;
    int          free_run;
    realtime     sig_time;
    realtime     limit;
    int          result_set;
    int          result_step;
    int          rises_at_start;
    logic [31:0] values [16];
    logic [31:0] s;
    logic [31:0] value;
    bit          write_frame;
    logic [6:0]  address;
    logic [31:0] data;
    realtime     refusal_time;
    realtime     queue_time;
    logic [31:0] tag_before;
    bit          refusal_checked;
    bit          from_idle;
    int          signature_base;
    int          base_passes;
    bit          queue_pending;
    bit          quiet;
    realtime     queue_latch;
    realtime     bound;

    // pass list
    run_passes = 0;
    signature_base = 0;
    for (int search = 0; search < first; search++)
      signature_base += case_passes(search);
    for (int search = 0; search < count; search++) begin
      for (int p = 0; p < case_passes(first + search); p++) begin
        run_pass_number[run_passes] = p;
        run_pass_tag[run_passes] = (32'((searches_started + search) % 16) << 12) | 32'(p);
        pass_cycles_read[run_passes] = 1'b0;
        run_passes++;
      end
    end
    base_passes = passes_ended;
    rises_at_start = done_rises;

    // start and queue
    program_case_search(first);
    read_status(s);
    from_idle = s[2:0] == STATE_IDLE;
    if (queue_delay > 0.0)
      read(REG_SIGNATURE_TAG, tag_before);
    command(CMD_SEARCH, run_start_time);
    searches_started++;
    queue_pending = 1'b0;
    if (count > 1 && queue_cycle >= 0) begin
      queue_latch = run_start_time + (LEAD_IN + (case_passes(first) - 1) * PASS + queue_cycle) * core_period;
      ring_delay = queue_latch - run_start_time - RING_PERIOD * $floor((queue_latch - run_start_time) / RING_PERIOD);
      program_case_search(first + 1);
      queue_pending = 1'b1;
      searches_started++;
    end else if (count > 1) begin
      program_case_search(first + 1);
      if (queue_delay > 0.0)
        host.hold_until_latch(run_start_time + queue_delay, RING_PERIOD);
      command(CMD_SEARCH, queue_time);
      searches_started++;
    end
    refusal_checked = refused_code == 0;
    refusal_time = 1.0e12;
    if (refused_code != 0)
      command(refused_code, refusal_time);

    found = 0;
    confirm = -1;
    need_tag = 1'b0;
    need_sig = 1'b0;
    need_pc = 1'b0;
    need_confirm = 1'b0;
    first_seen = 1'b0;
    last_tag = 32'hFFFF_FFFF;
    // With the queue held back, the first pass may end before polling starts and the queued search
    // may clear pass_count before STATUS shows it, so its end is found from SIGNATURE_TAG too.
    if (queue_delay > 0.0) begin
      first_seen = 1'b1;
      last_tag = tag_before;
    end
    unseen = run_start_time;
    last_end = 1.0e12;
    free_run = 0;
    result_set = 0;
    result_step = -1;
    sent = P_NONE;
    sent_index = 0;
    limit = $realtime + (run_passes + 2) * PASS * core_period + 200000.0;

    forever begin
      // next request
      write_frame = 1'b0;
      data = 32'h0;
      previous = sent;
      previous_index = sent_index;
      sent_index = 0;
      // Only polls go out in the frames before the queued SEARCH, whose frame is held back to its latch
      // edge, because the response of the frame before it is lost.
      quiet = queue_pending && $realtime + 3.0 * FRAME + RING_PERIOD > queue_latch;
      if (queue_pending && $realtime + 2.0 * FRAME + RING_PERIOD > queue_latch) begin
        if (previous != P_POLL_T && previous != P_POLL_S)
          fail("the queued SEARCH would cost a ring response other than a poll");
        host.hold_until_latch(queue_latch - RING_PERIOD / 2.0, RING_PERIOD);
        sent = P_QUEUE;
        address = REG_COMMAND;
        write_frame = 1'b1;
        data = CMD_SEARCH;
        queue_pending = 1'b0;
      end else if (quiet) begin
        free_run = 0;
        sent = first_seen ? P_POLL_T : P_POLL_S;
        address = first_seen ? REG_SIGNATURE_TAG : REG_STATUS;
      end else if (need_tag) begin
        sent = P_TAG;
        address = REG_SIGNATURE_TAG;
        need_tag = 1'b0;
      end else if (need_sig) begin
        sent = P_SIG;
        address = REG_SIGNATURE;
        need_sig = 1'b0;
        need_confirm = 1'b1;
      end else if (need_confirm) begin
        free_run = 0;
        sent = P_POLL_T;
        address = REG_SIGNATURE_TAG;
        need_confirm = 1'b0;
      end else if (need_pc) begin
        sent = P_PC;
        address = REG_PASS_CYCLES;
        need_pc = 1'b0;
      end else if (result_set < count && done && done_rises - rises_at_start > result_set && free_run < 4
                   && (found == run_passes || $realtime + 2.0 * FRAME < last_end)) begin
        free_run++;
        if (result_step < 0)
          result_step = 0;
        if (result_step < 16) begin
          sent = P_RESULT;
          sent_index = result_step;
          address = REG_RESULT + 7'(result_step);
          result_step++;
        end else if (result_step == 16) begin
          sent = P_RSTAT;
          sent_index = result_set;
          address = REG_STATUS;
          result_step++;
        end else begin
          sent = P_REL;
          sent_index = result_set;
          address = REG_COMMAND;
          write_frame = 1'b1;
          data = CMD_RELEASE;
          result_step = -1;
          result_set++;
        end
      end else if (found == run_passes && confirm < 0 && result_set == count && previous != P_REL) begin
        break;
      end else begin
        free_run = 0;
        sent = first_seen ? P_POLL_T : P_POLL_S;
        address = first_seen ? REG_SIGNATURE_TAG : REG_STATUS;
      end

      access(write_frame, address, data);
      if ($realtime > limit) begin
        fail($sformatf("searches of case %s did not finish: %0d of %0d passes seen, %0d of %0d result sets read",
                       case_name, found, run_passes, result_set, count));
        break;
      end
      if (previous == P_NONE || sent == P_QUEUE)
        continue;
      if (!response_valid) begin
        fail("search run lost a ring response");
        continue;
      end
      value = response[31:0];

      // response of the previous request
      case (previous)
        P_POLL_S: begin
          check_status("search poll", value, 32'h0, 32'h0);
          if (!refusal_checked && response_time > refusal_time) begin
            check_status("refused command during the search", value, S_CMD_REFUSED, S_CMD_REFUSED);
            refusal_checked = 1'b1;
          end
          if (first_seen) begin
            // the poll sent before the first pass end was seen
          end else if (value[24:16] >= 1) begin
            pass_seen_time[0] = response_time;
            pass_unseen_time[0] = unseen;
            found = 1;
            passes_ended++;
            first_seen = 1'b1;
            need_tag = 1'b1;
            need_sig = 1'b1;
            need_pc = 1'b1;
            last_end = unseen + ((run_passes - 1) * PASS - COPY_LATENCY) * core_period;
          end else begin
            check_status("search running", value, S_STATE | S_QUEUED,
                         state_word(STATE_SEARCH) | (count > 1 && queue_cycle < 0 ? S_QUEUED : 32'h0));
            unseen = response_time;
          end
        end

        P_TAG: begin
          check("SIGNATURE_TAG of pass 0", value, run_pass_tag[0]);
          last_tag = value;
        end

        P_POLL_T: begin
          if (value == last_tag) begin
            unseen = response_time;
            if (confirm >= 0 && response_time > sig_time)
              confirm = -1;
          end else begin
            if (confirm >= 0)
              fail($sformatf("pass %0d ended before the signature of pass %0d was confirmed", found, confirm));
            confirm = -1;
            if (found >= run_passes) begin
              fail($sformatf("SIGNATURE_TAG %08h after the last pass", value));
            end else begin
              check($sformatf("SIGNATURE_TAG of pass %0d", found), value, run_pass_tag[found]);
              pass_seen_time[found] = response_time;
              pass_unseen_time[found] = unseen;
              need_sig = 1'b1;
              // PASS_CYCLES gives way to a pending result set, except at the first pass of a queued search
              need_pc = !(done && result_set < count) || run_pass_number[found] == 0;
              found++;
              passes_ended++;
            end
            last_tag = value;
          end
        end

        P_SIG: begin
          check($sformatf("SIGNATURE of pass %0d of case %s", found - 1, case_name), value,
                case_signatures[signature_base + found - 1][31:0]);
          sig_time = response_time;
          confirm = found - 1;
        end

        P_PC: begin
          pass_cycles_value[found - 1] = value;
          pass_cycles_read[found - 1] = 1'b1;
          if (found - 1 == 0 && base_passes == 0 && pass_cycles_from_reset)
            check("PASS_CYCLES after the first pass since reset", value, 32'h0);
          else if (found - 1 > 0 && queue_delay > 0.0 && run_pass_number[found - 1] == 0)
            check_late_queue(value, queue_time - run_start_time);
          else if (found - 1 > 0 && queue_cycle >= 0 && run_pass_number[found - 1] == 0)
            check($sformatf("PASS_CYCLES at the first pass of a search queued in cycle %0d", queue_cycle), value,
                  32'(queue_cycle <= QUEUE_DEADLINE ? PASS : PASS + LEAD_IN - 1));
          else if (found - 1 > 0)
            check($sformatf("PASS_CYCLES at pass %0d", found - 1), value, 32'(PASS));
        end

        P_RESULT:
          values[previous_index] = value;

        // A pass end seen meanwhile can delay the RELEASE, so the set is the one counted at the STATUS read.
        P_RSTAT: begin
          results_received++;
          check_status($sformatf("after result set %0d", previous_index), value, S_READY | S_OVERRUN | S_SEQ,
                       S_READY | seq_word(results_received));
          for (int n = 0; n < 16; n++)
            check($sformatf("%s %0d of search %0d of case %s", n % 2 ? "RESULT_CELL" : "RESULT_MAG", n / 2,
                            first + previous_index, case_name),
                  values[n], case_results[16 * (first + previous_index) + n][31:0]);
          run_done_rise[previous_index] = done_rise_time;
        end

        P_QUEUE: begin
          queue_time = response_time;
          if (response_time < queue_latch - 0.01 || response_time > queue_latch + 0.01)
            fail($sformatf("the queued SEARCH latched at %0.3f ns, not at %0.3f ns", response_time, queue_latch));
        end

        P_REL: begin
          run_release_time[previous_index] = response_time;
          if (done_fall_time < response_time || done_fall_time > response_time + RING_PERIOD
              || (done && done_rise_time <= done_fall_time))
            fail($sformatf("done did not fall at the RELEASE latched at %0.1f ns", response_time));
        end
      endcase
    end

    if (!refusal_checked)
      fail("the refusal of the command sent during the search was not seen");

    // the last signature and the state after the run
    access(1'b0, REG_SIGNATURE_TAG, 32'h0);
    access(1'b0, REG_STATUS, 32'h0);
    if (confirm >= 0 && response[31:0] != last_tag)
      fail($sformatf("signature of pass %0d was not confirmed", confirm));
    access(1'b0, REG_PASS_CYCLES, 32'h0);
    run_final_status = response[31:0];
    check_status("after the searches", run_final_status,
                 S_STATE | S_QUEUED | S_READY | S_OVERRUN | S_CMD_REFUSED | S_RING_REFUSED | S_SEQ | S_PASSES,
                 state_word(STATE_IDLE) | seq_word(results_received) | (32'(case_passes(first + count - 1)) << 16)
                 | (refused_code != 0 ? S_CMD_REFUSED : 32'h0));
    access(1'b0, REG_ID, 32'h0);
    pass_cycles_value[run_passes - 1] = response[31:0];
    pass_cycles_read[run_passes - 1] = 1'b1;
    if (run_passes > 1)
      check("PASS_CYCLES after the last pass", response[31:0], 32'(PASS));
    else if (base_passes == 0 && pass_cycles_from_reset)
      check("PASS_CYCLES after the only pass since reset", response[31:0], 32'h0);
    pass_cycles_from_reset = 1'b0;

    // a search taken from idle starts its first pass 158 cycles after its command reaches the core,
    // which is within one frame of the latch edge
    if (from_idle && (pass_seen_time[0] < run_start_time + (LEAD_IN + PASS) * core_period
                      || pass_unseen_time[0] > run_start_time + FRAME + (LEAD_IN + PASS + COPY_LATENCY) * core_period))
      fail($sformatf("first pass ended between %0.1f and %0.1f ns after its SEARCH latch edge",
                     pass_unseen_time[0] - run_start_time, pass_seen_time[0] - run_start_time));

    $display("bench: case %s, done rose %0.0f core cycles after the last pass end was seen", case_name,
             (run_done_rise[count - 1] - pass_seen_time[run_passes - 1]) / core_period);

    // a search of P passes taken from idle has its result set ready 4 + 158 + 4,096 (P + 1) + 200 core
    // cycles after its latch edge at the latest, and done rises within four ring cycles after that
    bound = (COMMAND_DELAY + LEAD_IN + PASS * (case_passes(first) + 1) + RESULT_LATENCY) * core_period
            + 4.0 * RING_PERIOD;
    if (from_idle && run_done_rise[0] - run_start_time > bound)
      fail($sformatf("done of a search of %0d passes rose %0.0f core cycles after its SEARCH latch edge",
                     case_passes(first), (run_done_rise[0] - run_start_time) / core_period));
    if (from_idle)
      $display("bench: case %s, done rose %0.0f core cycles after the SEARCH of %0d passes from idle", case_name,
               (run_done_rise[0] - run_start_time) / core_period, case_passes(first));

    // done rose for each search within a pass and 200 cycles of its last pass, plus four ring cycles
    for (int search = 0, last = -1; search < count; search++) begin
      last += case_passes(first + search);
      if (run_done_rise[search] > pass_seen_time[last] + (PASS + RESULT_LATENCY) * core_period + 4.0 * RING_PERIOD)
        fail($sformatf("done of search %0d rose %0.1f ns after the pass that ended it", search,
                       run_done_rise[search] - pass_seen_time[last]));
    end
    if (refused_code != 0)
      send(CMD_CLEAR_FLAGS);
  endtask

  // A search queued in the last pass of the running one starts its first pass right after that pass
  // when the command reaches the core by cycle 3,939, and 158 cycles after the pass otherwise. One that
  // comes after the pass has ended starts 158 cycles after the command, which reaches the core within
  // a frame of its latch edge.
  int late_queue_spacings [$];

  function automatic void check_late_queue(input logic [31:0] spacing, input realtime delay);
    int late;
    int latest;

    late = PASS + LEAD_IN - 1;
    latest = int'((delay + FRAME) / core_period);
    late_queue_spacings.push_back(int'(spacing));
    if (spacing != PASS && (spacing < late || (spacing > late && spacing > latest)))
      fail($sformatf("PASS_CYCLES %0d at the first pass of a search queued %0.1f us after the first",
                     spacing, delay / 1000.0));
  endfunction

  // WORKLOAD
  // A snapshot at the real sample rate, then two queued searches of four passes each. The pass spacing
  // is bounded from the frames that first saw each pass end, and PASS_CYCLES must lie inside it.
  task automatic test_workload();
    logic [31:0] s;
    realtime     spacing_low;
    realtime     spacing_high;
    int          last;
    int          worst;

    power_up(REAL_SAMPLE_PERIOD);
    write(REG_CONTROL, 32'h4);
    host.wait_latch();
    #(1.0);
    if (frontend_enable !== 1'b1)
      fail("frontend_enable did not follow CONTROL at the latch edge");

    load_case("workload");
    start_capture(0.0);
    for (int k = 1; k <= 3; k++) begin
      status_at(capture_first_time + k * 2.0e6, s);
      check_status("workload capture", s, S_FLAGS, state_word(STATE_CAPTURE));
    end
    finish_capture("workload capture");

    run_searches(0, 2, 0);

    last = run_passes - 1;
    spacing_low = (pass_unseen_time[last] - COPY_LATENCY * core_period - pass_seen_time[0]) / last / core_period;
    spacing_high = (pass_seen_time[last] - pass_unseen_time[0] + COPY_LATENCY * core_period) / last / core_period;
    $display("bench: pass spacing seen at the ports %0.1f to %0.1f core cycles", spacing_low, spacing_high);
    worst = 0;
    for (int p = 1; p < run_passes; p++) begin
      if (!pass_cycles_read[p])
        continue;
      if (pass_cycles_value[p] < spacing_low || pass_cycles_value[p] > spacing_high)
        fail($sformatf("PASS_CYCLES %0d at pass %0d lies outside the spacing seen at the ports", pass_cycles_value[p], p));
      if (int'(pass_cycles_value[p]) > worst)
        worst = int'(pass_cycles_value[p]);
    end
    $display("bench: RELEASE of the first result set latched %0.1f us before the second set raised done",
             (run_done_rise[1] - run_release_time[0]) / 1000.0);
    $display("FIGURE pass_cycles %0d", worst);
    $display("FIGURE power_from_ns %0.3f", pass_seen_time[0]);
    $display("FIGURE power_to_ns %0.3f", pass_unseen_time[last] - COPY_LATENCY * core_period);
    $display("FIGURE cycles %0d", longint'((run_done_rise[1] - run_start_time) / core_period));
  endtask

  // CAPTURE
  task automatic test_capture();
    logic [31:0] s;
    realtime     stop;
    realtime     from;

    power_up(REAL_SAMPLE_PERIOD);
    write(REG_CONTROL, 32'h4);
    load_case("workload");
    start_capture(0.0);
    from = capture_first_time + 2000.0;
    status_at(capture_first_time + 100.0e3, s);
    check_status("capture", s, S_FLAGS, state_word(STATE_CAPTURE));
    status_at(capture_first_time + 250.0e3, s);
    check_status("capture", s, S_FLAGS, state_word(STATE_CAPTURE));
    host.hold_until_latch(capture_first_time + 400.0e3, RING_PERIOD);
    command(CMD_ABORT, stop);
    frontend.unalign();
    read_status(s);
    check_status("after ABORT of the capture", s, S_FLAGS, state_word(STATE_IDLE));
    status_at(stop + 30.0e3, s);
    check_status("after ABORT of the capture", s, S_FLAGS, state_word(STATE_IDLE));
    if (done !== 1'b0)
      fail("done is high after an aborted capture");

    send(CMD_SEARCH);
    expect_status("SEARCH with no snapshot", S_FLAGS, state_word(STATE_IDLE) | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    expect_status("after CLEAR_FLAGS", S_FLAGS, state_word(STATE_IDLE));
    $display("FIGURE power_from_ns %0.3f", from);
    $display("FIGURE power_to_ns %0.3f", stop - 1000.0);
  endtask

  // IDLE
  task automatic test_idle();
    logic [31:0] s;
    realtime     armed;
    realtime     from;

    power_up(REAL_SAMPLE_PERIOD);
    write(REG_CONTROL, 32'h4);
    command(CMD_ARM, armed);
    from = armed + 5000.0;
    for (int k = 1; k <= 8; k++) begin
      status_at(armed + k * 50.0e3, s);
      check_status("armed idle", s, S_FLAGS | S_SEQ | S_PASSES, state_word(STATE_ARMED));
      if (done !== 1'b0 || frontend_enable !== 1'b1)
        fail($sformatf("in armed idle done %b frontend_enable %b", done, frontend_enable));
    end
    $display("FIGURE power_from_ns %0.3f", from);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    send(CMD_ABORT);
    expect_status("after ABORT of the armed state", S_FLAGS, state_word(STATE_IDLE));
  endtask

  // MEMORY BIST
  task automatic test_bist();
    logic [31:0] s;
    logic [31:0] value;
    realtime     start;
    realtime     stop;
    real         cycles;

    power_up(FAST_SAMPLE_PERIOD);
    read(REG_BIST, value);
    check("BIST after reset", value, 32'h0);

    // aborted between the ends of the small and the large macros
    command(CMD_BIST, start);
    read_status(s);
    check_status("BIST running", s, S_FLAGS, state_word(STATE_BIST));
    host.hold_until_latch(start + 45.0e3, RING_PERIOD);
    read(REG_BIST, value);
    check("BIST done and pass bits at 45 us", value & 32'h03FF_03FC, 32'h03FC_03FC);
    host.hold_until_latch(start + 60.0e3, RING_PERIOD);
    send(CMD_ABORT);
    read_status(s);
    check_status("after ABORT of the BIST", s, S_FLAGS, state_word(STATE_IDLE));
    read(REG_BIST, value);
    check("BIST done bits after ABORT", value & 32'h03FF_0000, 32'h03FC_0000);
    check("BIST pass bits of finished macros after ABORT", value & 32'h0000_03FC, 32'h0000_03FC);

    // a whole run
    command(CMD_BIST, start);
    read(REG_BIST, value);
    check("BIST done bits at the start of a run", value & 32'h03FF_0000, 32'h0);
    wait_status("BIST", S_STATE, state_word(STATE_IDLE), 400.0e3, s);
    stop = read_time;
    cycles = (stop - start) / core_period;
    $display("bench: BIST ended within %0.0f core cycles of its command", cycles);
    if (cycles < 10240.0 || cycles > 12500.0)
      fail($sformatf("BIST took %0.0f core cycles", cycles));
    read(REG_BIST, value);
    check("BIST after a whole run", value, 32'h03FF_03FF);
    expect_status("after BIST", S_FLAGS, state_word(STATE_IDLE));

    // aborted in the final read element of the large macros, after which the capture store must
    // work again
    command(CMD_BIST, start);
    host.hold_until_latch(start + 97.0e3, RING_PERIOD);
    send(CMD_ABORT);
    read(REG_BIST, value);
    check("BIST done bits after an ABORT in the final element", value & 32'h03FF_0000, 32'h03FC_0000);
    load_case("ties");
    capture_case("capture after an aborted BIST");
    run_searches(0, 1, 0);

    test_mode_run();
  endtask

  // Failed macros of a +stuck list, as BIST bits.
  function automatic logic [9:0] stuck_macros(input string list);
    string names [10] = '{"u_cap0", "u_cap1", "u_ps0_b0", "u_ps0_b1", "u_ps0_b2", "u_ps0_b3",
                          "u_ps1_b0", "u_ps1_b1", "u_ps1_b2", "u_ps1_b3"};
    string entry;
    string name;
    int    start;
    int    colon;
    bit    known;

    stuck_macros = '0;
    list = {list, ","};
    start = 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) != ",")
        continue;
      entry = list.substr(start, i - 1);
      start = i + 1;
      colon = 0;
      while (colon < entry.len() && entry.getc(colon) != ":")
        colon++;
      name = entry.substr(0, colon - 1);
      known = 1'b0;
      foreach (names[m]) begin
        if (names[m] == name) begin
          stuck_macros[m] = 1'b1;
          known = 1'b1;
        end
      end
      if (!known)
        fail({"no macro is named ", name});
    end
  endfunction

  // MEMORY BIST WITH FAULTS
  // The SRAM models hold the bits named by +stuck at the complement of what is written, so exactly
  // those macros fail.
  task automatic test_bist_fault();
    logic [31:0] s;
    logic [31:0] value;
    logic [9:0]  failed;
    logic [9:0]  passed;
    realtime     start;
    string       list;

    if (!$value$plusargs("stuck=%s", list)) begin
      fail("the bist_fault run needs +stuck=NAME:WORD:BIT");
      return;
    end
    failed = stuck_macros(list);
    passed = ~failed;
    power_up(FAST_SAMPLE_PERIOD);

    command(CMD_BIST, start);
    host.hold_until_latch(start + 45.0e3, RING_PERIOD);
    read(REG_BIST, value);
    check("BIST of the small macros with stuck bits", value & 32'h03FC_03FC, {16'h03FC, 6'h00, passed & 10'h3FC});
    wait_status("BIST with stuck bits", S_STATE, state_word(STATE_IDLE), 400.0e3, s);
    check_status("after BIST with stuck bits", s, S_FLAGS, state_word(STATE_IDLE));
    read(REG_BIST, value);
    check("BIST with stuck bits", value, {16'h03FF, 6'h00, passed});

    // a second run gives the same bits
    command(CMD_BIST, start);
    wait_status("second BIST with stuck bits", S_STATE, state_word(STATE_IDLE), 400.0e3, s);
    read(REG_BIST, value);
    check("second BIST with stuck bits", value, {16'h03FF, 6'h00, passed});
  endtask

  // TEST MODE
  // With scan_en low the part works on core_clk alone. The ring pins are driven on core_clk, and the
  // sample domain takes the trigger and the samples on core_clk.
  task automatic test_mode_run();
    logic [31:0] s;
    logic [31:0] value;
    realtime     armed;

    test_mode = 1'b1;
    host.drive_delay = 0.3 * core_period;
    pulse_reset(1'b1);
    read(REG_ID, value);
    check("ID in test mode", value, ID_VALUE);
    read_status(s);
    check("STATUS after rst_n in test mode", s, 32'h0);
    write(REG_SEARCH_OFFSET, 32'h0000_05A3);
    read(REG_SEARCH_OFFSET, value);
    check("SEARCH_OFFSET in test mode", value, 32'h0000_05A3);

    command(CMD_ARM, armed);
    expect_status("ARM in test mode", S_FLAGS, state_word(STATE_ARMED));
    frontend.trigger_at(armed + 1500.0, 1'b0, 3);
    status_at(armed + 8000.0, s);
    check_status("capture in test mode", s, S_FLAGS, state_word(STATE_CAPTURE));
    send(CMD_ABORT);
    expect_status("ABORT in test mode", S_FLAGS, state_word(STATE_IDLE));

    // rst_n acts at once on every domain, also while a capture runs
    command(CMD_ARM, armed);
    frontend.trigger_at(armed + 1500.0, 1'b0, 3);
    status_at(armed + 8000.0, s);
    check_status("second capture in test mode", s, S_FLAGS, state_word(STATE_CAPTURE));
    pulse_reset(1'b1);
    read_status(s);
    check("STATUS after rst_n in a capture in test mode", s, 32'h0);
    read(REG_SEARCH_OFFSET, value);
    check("SEARCH_OFFSET after rst_n in test mode", value, 32'h0);
  endtask

  // QUEUED SEARCHES
  task automatic test_queue();
    logic [31:0] s;
    realtime     start;
    int          rises;
    logic [31:0] values [16];
    realtime     delays [3] = '{4150.0, 4225.0, 4330.0};

    power_up(FAST_SAMPLE_PERIOD);
    load_case("seek");
    capture_case("seek capture");

    // a queued search of more than 64 passes runs past its first passes
    program_case_search(0);
    command(CMD_SEARCH, start);
    program_search(32'd30, 32'd2041, 32'd65, case_searches[7][31:0]);
    send(CMD_SEARCH);
    searches_started += 2;
    rises = done_rises;
    expect_status("65 passes queued", S_FLAGS, state_word(STATE_SEARCH) | S_SNAPSHOT | S_QUEUED);
    wait_status("queued search of 65 passes", S_STATE | S_QUEUED | S_PASSES,
                state_word(STATE_SEARCH) | (32'd3 << 16), (LEAD_IN + 6 * PASS) * core_period, s);
    send(CMD_ABORT);
    expect_status("ABORT of the search of 65 passes", S_FLAGS, state_word(STATE_IDLE) | S_SNAPSHOT | S_READY);
    results_received++;
    read_results(values);
    for (int n = 0; n < 16; n++)
      check($sformatf("result word %0d of the search ahead of 65 passes", n), values[n], case_results[n][31:0]);
    send(CMD_RELEASE);
    pass_cycles_from_reset = 1'b0;

    // the second search queued late in the last pass of the first, or after it
    foreach (delays[k])
      run_queued_late(0, 2, 0, delays[k] * core_period);
    foreach (late_queue_spacings[k])
      $display("bench: PASS_CYCLES %0d at the first pass of a late queued search", late_queue_spacings[k]);

    // Every search of the limits case seeks start chip 1,022 at a code rate off nominal. The second is
    // queued one cycle after the deadline and has a lead-in of its own, after the lead-in of the first
    // from idle. Then all 2,048 offsets from offset 2047 are searched, and the same search is queued
    // behind them at the deadline.
    load_case("limits");
    capture_case("limits capture");
    run_queued_at(0, QUEUE_DEADLINE + 1);
    run_queued_at(2, QUEUE_DEADLINE);
    report_search_cycles(case_passes(2));
  endtask

  // The spacing of the first passes of two queued searches is the sum of the PASS_CYCLES read at every
  // pass end from the second pass of the first search to the first pass of the second.
  task automatic report_search_cycles(input int passes);
    longint  cycles;
    realtime low;
    realtime high;

    cycles = 0;
    for (int p = 1; p <= passes; p++) begin
      if (!pass_cycles_read[p])
        fail($sformatf("PASS_CYCLES of pass %0d of the search of %0d passes was not read", p, passes));
      cycles += longint'(pass_cycles_value[p]);
    end
    low = (pass_unseen_time[passes] - COPY_LATENCY * core_period - pass_seen_time[0]) / core_period;
    high = (pass_seen_time[passes] - pass_unseen_time[0] + COPY_LATENCY * core_period) / core_period;
    $display("bench: first passes of the two searches seen %0.1f to %0.1f core cycles apart", low, high);
    if (cycles < low || cycles > high)
      fail($sformatf("the PASS_CYCLES read add up to %0d, outside the spacing seen at the ports", cycles));
    if (passes != MAX_PASSES || cycles != longint'(PASS) * MAX_PASSES)
      fail($sformatf("the first passes of a search of %0d passes and of the next are %0d core cycles apart",
                     passes, cycles));
    $display("FIGURE search_cycles %0d", cycles);
  endtask

  // PEAK ORDER AND TIES
  task automatic test_peaks();
    power_up(FAST_SAMPLE_PERIOD);
    load_case("ties");
    capture_case("ties capture");
    run_searches(0, 1, 0);
    load_case("flip");
    capture_case("flip capture");
    run_searches(0, 1, 0);
  endtask

  // RING AND REGISTERS
  task automatic test_ring();
    logic [31:0] s;
    logic [31:0] previous_prn;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    logic [6:0]  addresses [];
    logic [31:0] values [];
    logic [31:0] expected [];
    realtime     armed;
    int          count;

    power_up(FAST_SAMPLE_PERIOD);

    // reset values
    addresses = '{REG_ID, REG_CONTROL, REG_SEARCH_PRN, REG_SEARCH_OFFSET, REG_SEARCH_PASSES, REG_CODE_NCO,
                  REG_COMMAND, REG_STATUS, REG_BIST, REG_SIGNATURE, REG_SIGNATURE_TAG, REG_PASS_CYCLES};
    expected = '{ID_VALUE, 32'h0, 32'h1, 32'h0, 32'(MAX_PASSES), 32'h3FF0_0000, 32'h0, 32'h0, 32'h0, 32'h0,
                 32'h0, 32'h0};
    read_list(addresses, values);
    foreach (addresses[n])
      check($sformatf("register %02h after reset", addresses[n]), values[n], expected[n]);
    addresses = new[16];
    foreach (addresses[n])
      addresses[n] = REG_RESULT + 7'(n);
    read_list(addresses, values);
    foreach (values[n])
      check($sformatf("result register %02h after reset", addresses[n]), values[n], 32'h0);

    // unmapped addresses read as 0
    count = 0;
    addresses = new[128];
    for (int a = 0; a < 128; a++)
      if (!is_mapped(7'(a)))
        addresses[count++] = 7'(a);
    addresses = new[count](addresses);
    read_list(addresses, values);
    foreach (values[n])
      check($sformatf("unmapped address %02h", addresses[n]), values[n], 32'h0);

    // read-write registers, with the old value in each response
    for (int r = 0; r < 4; r++) begin
      mask = r == 0 ? 32'h3F : r == 1 ? 32'h7FF : r == 2 ? 32'h1FF : 32'hFFFF_FFFF;
      value = expected[2 + r];
      for (int k = 0; k < 3; k++) begin
        data = $urandom;
        write(REG_SEARCH_PRN + 7'(r), data);
        write(REG_SEARCH_PRN + 7'(r), data ^ 32'h5A5A_A5A5);
        check($sformatf("response to the first write of %02h", REG_SEARCH_PRN + r), response[31:0], value);
        access(1'b0, REG_SEARCH_PRN + 7'(r), 32'h0);
        check($sformatf("response to the second write of %02h", REG_SEARCH_PRN + r), response[31:0], data & mask);
        access(1'b0, REG_ID, 32'h0);
        value = response[31:0];
        check($sformatf("register %02h read back", REG_SEARCH_PRN + r), value, (data ^ 32'h5A5A_A5A5) & mask);
      end
    end

    write(REG_CONTROL, 32'h4);
    host.wait_latch();
    #(1.0);
    if (frontend_enable !== 1'b1)
      fail("frontend_enable did not rise at the latch edge of the CONTROL write");
    read(REG_CONTROL, value);
    check("CONTROL read back", value, 32'h4);
    write(REG_CONTROL, 32'hFFFF_FFF8);
    host.wait_latch();
    #(1.0);
    if (frontend_enable !== 1'b0)
      fail("frontend_enable did not fall at the latch edge of the CONTROL write");
    read(REG_CONTROL, value);
    check("CONTROL after a write of unused bits", value, 32'h0);
    write(REG_CONTROL, 32'h7);
    read(REG_CONTROL, value);
    check("CONTROL read back", value, 32'h7);
    expect_status("both domains held in reset", S_CORE_RESET | S_SAMPLE_RESET | S_STATE,
                  S_CORE_RESET | S_SAMPLE_RESET | state_word(STATE_IDLE));
    write(REG_CONTROL, 32'h0);
    expect_status("after both resets", S_FLAGS, state_word(STATE_IDLE));

    // writes to read-only and unmapped addresses are ignored
    for (int a = 0; a < 128; a++) begin
      if (a == REG_ID || (a >= REG_STATUS && a != 7'h0D && a != 7'h0E && a != 7'h0F) || !is_mapped(7'(a)))
        write(7'(a), $urandom & 32'hFFFF_FFF0 | 32'h8);
    end
    addresses = '{REG_ID, REG_CONTROL, REG_STATUS, REG_BIST, REG_SIGNATURE, REG_SIGNATURE_TAG, REG_PASS_CYCLES,
                  REG_RESULT, REG_RESULT + 7'd15, 7'h07, 7'h0D, 7'h20, 7'h7F};
    read_list(addresses, values);
    check("ID after writes", values[0], ID_VALUE);
    check("CONTROL after writes elsewhere", values[1], 32'h0);
    check_status("after writes to read-only addresses", values[2], S_FLAGS | S_SEQ | S_PASSES, state_word(STATE_IDLE));
    for (int n = 3; n < addresses.size(); n++)
      check($sformatf("register %02h after a write", addresses[n]), values[n], 32'h0);

    // command codes that are not commands
    for (int code = 0; code < 16; code++)
      if (code == 0 || code > CMD_CLEAR_FLAGS)
        send(code);
    write(REG_COMMAND, 32'h0000_0130);
    expect_status("after unused command codes", S_FLAGS, state_word(STATE_IDLE));
    read(REG_COMMAND, value);
    check("COMMAND read", value, 32'h0);

    // idle: SEARCH with no snapshot is refused, ABORT and RELEASE change nothing
    send(CMD_ABORT);
    send(CMD_RELEASE);
    expect_status("ABORT and RELEASE in idle", S_FLAGS | S_SEQ | S_PASSES, state_word(STATE_IDLE));
    if (done !== 1'b0)
      fail("done rose on RELEASE with no result set");
    send(CMD_SEARCH);
    expect_status("SEARCH with no snapshot", S_FLAGS, state_word(STATE_IDLE) | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    expect_status("after CLEAR_FLAGS", S_FLAGS, state_word(STATE_IDLE));

    // a trigger pulse before arming is ignored
    frontend.trigger_at($realtime + 200.0, 1'b0, 3);
    #(3000.0);
    command(CMD_ARM, armed);
    status_at(armed + 20.0e3, s);
    check_status("armed after an early trigger", s, S_FLAGS, state_word(STATE_ARMED));

    // refused while armed, upper command bits ignored
    send(CMD_ARM);
    send(CMD_SEARCH);
    send(CMD_BIST);
    expect_status("ARM, SEARCH and BIST while armed", S_FLAGS, state_word(STATE_ARMED) | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    expect_status("CLEAR_FLAGS while armed", S_FLAGS, state_word(STATE_ARMED));
    send(CMD_ABORT);
    expect_status("ABORT while armed", S_FLAGS, state_word(STATE_IDLE));
    write(REG_COMMAND, 32'hABCD_EF01);
    expect_status("ARM with upper bits set", S_FLAGS, state_word(STATE_ARMED));
    send(CMD_ABORT);

    // a trigger already high when the part is armed starts nothing until it rises again
    frontend.set_trigger(1'b1);
    #(2000.0);
    command(CMD_ARM, armed);
    status_at(armed + 20.0e3, s);
    check_status("armed with the trigger high", s, S_FLAGS, state_word(STATE_ARMED));
    frontend.set_trigger(1'b0);
    load_case("flip");
    fork
      frontend.trigger_at($realtime + 500.0, 1'b1, 2);
    join_none
    wait (frontend.first_seen && frontend.trigger_time > armed);
    capture_first_time = frontend.first_time;
    capture_period = frontend.period;

    // refused in capture, and later trigger edges are ignored
    send(CMD_ARM);
    send(CMD_SEARCH);
    send(CMD_BIST);
    expect_status("ARM, SEARCH and BIST in capture", S_FLAGS, state_word(STATE_CAPTURE) | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    for (int k = 0; k < 4; k++)
      frontend.trigger_at($realtime + 50.0e3 + 1000.0 * $urandom_range(0, 100), 1'b0, 2 + k);
    finish_capture("capture with more trigger edges");

    // refused in BIST, which destroys the snapshot
    send(CMD_BIST);
    read_status(s);
    check_status("BIST from idle", s, S_FLAGS, state_word(STATE_BIST));
    send(CMD_ARM);
    send(CMD_SEARCH);
    send(CMD_BIST);
    expect_status("ARM, SEARCH and BIST in BIST", S_FLAGS, state_word(STATE_BIST) | S_CMD_REFUSED);
    send(CMD_ABORT);
    expect_status("ABORT of BIST", S_FLAGS, state_word(STATE_IDLE) | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);

    // the ring refuses commands in a core reset and ARM in a sample reset
    write(REG_CONTROL, 32'h1);
    send(CMD_ARM);
    write(REG_SEARCH_PRN, 32'd7);
    read(REG_SEARCH_PRN, value);
    check("SEARCH_PRN written in a core reset", value, 32'd7);
    expect_status("ARM in a core reset", S_RING_REFUSED | S_CORE_RESET | S_CMD_REFUSED,
                  S_RING_REFUSED | S_CORE_RESET);
    write(REG_CONTROL, 32'h0);
    expect_status("after the core reset", S_FLAGS, state_word(STATE_IDLE) | S_RING_REFUSED);
    send(CMD_CLEAR_FLAGS);
    write(REG_CONTROL, 32'h2);
    send(CMD_ARM);
    expect_status("ARM in a sample reset", S_FLAGS, state_word(STATE_IDLE) | S_RING_REFUSED | S_SAMPLE_RESET);
    write(REG_CONTROL, 32'h0);
    send(CMD_SEARCH);
    expect_status("both refusals", S_FLAGS, state_word(STATE_IDLE) | S_RING_REFUSED | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    expect_status("CLEAR_FLAGS of both", S_FLAGS, state_word(STATE_IDLE));

    // with the core clock stopped a command stays on its way, and the ring refuses what follows
    read(REG_SEARCH_PRN, previous_prn);
    stop_core_clock();
    send(CMD_ARM);
    write(REG_SEARCH_PRN, 32'd3);
    send(CMD_ABORT);
    read_status(s);
    check_status("commands behind one on its way", s, S_RING_REFUSED, S_RING_REFUSED);
    start_core_clock();
    expect_status("after the core clock runs again", S_FLAGS, state_word(STATE_ARMED) | S_RING_REFUSED);
    read(REG_SEARCH_PRN, value);
    check("SEARCH_PRN written behind a command on its way", value, previous_prn);
    send(CMD_ABORT);
    send(CMD_CLEAR_FLAGS);
    expect_status("end of the ring run", S_FLAGS, state_word(STATE_IDLE));
  endtask

  function automatic bit is_mapped(input logic [6:0] address);
    return address <= REG_COMMAND || (address >= REG_STATUS && address <= REG_PASS_CYCLES)
           || (address >= REG_RESULT && address < REG_RESULT + 7'd16);
  endfunction

  task automatic stop_core_clock();
    @(negedge core_clk);
    core_clock_stopped = 1'b1;
  endtask

  task automatic start_core_clock();
    core_clock_stopped = 1'b0;
  endtask

  // ERRORS AND ABORTS
  task automatic test_errors();
    logic [31:0] s;
    logic [31:0] values [16];
    realtime     start;
    realtime     arrival;
    int          rises;

    power_up(FAST_SAMPLE_PERIOD);
    load_case("ties");
    send(CMD_SEARCH);
    expect_status("SEARCH with no snapshot", S_FLAGS, state_word(STATE_IDLE) | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    capture_case("ties capture");

    // invalid searches
    foreach (invalid_prn[n]) begin
      program_search(invalid_prn[n], 32'h0, invalid_passes[n], 32'h3FF0_0000);
      send(CMD_SEARCH);
      expect_status($sformatf("SEARCH with PRN %0d and %0d passes", invalid_prn[n], invalid_passes[n]), S_FLAGS,
                    state_word(STATE_IDLE) | S_SNAPSHOT | S_CMD_REFUSED);
      send(CMD_CLEAR_FLAGS);
    end

    // the largest PRN and pass count are taken
    program_search(32'd32, 32'd5, 32'(MAX_PASSES), 32'h3FF0_0000);
    send(CMD_SEARCH);
    searches_started++;
    expect_status("SEARCH with PRN 32 and the most passes", S_FLAGS, state_word(STATE_SEARCH) | S_SNAPSHOT);

    // while a search runs: an invalid one and a third are refused, ARM and BIST too
    program_search(32'd0, 32'd0, 32'd1, 32'h0);
    send(CMD_SEARCH);
    expect_status("invalid SEARCH during a search", S_FLAGS, state_word(STATE_SEARCH) | S_SNAPSHOT | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    program_case_search(0);
    send(CMD_SEARCH);
    send(CMD_SEARCH);
    send(CMD_ARM);
    send(CMD_BIST);
    expect_status("third SEARCH, ARM and BIST during a search", S_FLAGS,
                  state_word(STATE_SEARCH) | S_SNAPSHOT | S_QUEUED | S_CMD_REFUSED);

    // ABORT drops the running and the queued search, and no result set follows
    rises = done_rises;
    command(CMD_ABORT, start);
    expect_status("ABORT of a search with one queued", S_FLAGS,
                  state_word(STATE_IDLE) | S_SNAPSHOT | S_CMD_REFUSED);
    send(CMD_CLEAR_FLAGS);
    status_at(start + (2 * PASS + RESULT_LATENCY) * core_period + 10.0e3, s);
    check_status("two passes after the ABORT", s, S_FLAGS | S_SEQ, state_word(STATE_IDLE) | S_SNAPSHOT);
    if (done_rises != rises)
      fail("done rose after the ABORT of a search");
    pass_cycles_from_reset = 1'b0;

    // BIST refused while a search runs, and the search still gives its result set
    run_searches(0, 1, CMD_BIST);

    // a result set read late: the second replaces the first and sets overrun
    program_case_search(0);
    command(CMD_SEARCH, start);
    send(CMD_SEARCH);
    searches_started += 2;
    rises = done_rises;
    wait (done_rises > rises);
    status_at(start + (3 * PASS + 2 * RESULT_LATENCY) * core_period + 10.0e3, s);
    results_received += 2;
    check_status("after two result sets with no RELEASE", s, S_FLAGS | S_SEQ | S_PASSES,
                 state_word(STATE_IDLE) | S_SNAPSHOT | S_READY | S_OVERRUN | seq_word(results_received)
                 | (32'(case_passes(0)) << 16));
    if (done_rises != rises + 1 || done !== 1'b1)
      fail($sformatf("done rose %0d times for two result sets, and is %b", done_rises - rises, done));
    read_results(values);
    for (int n = 0; n < 16; n++)
      check($sformatf("result word %0d of the set that replaced another", n), values[n], case_results[n][31:0]);
    send(CMD_RELEASE);
    #(RING_PERIOD + 41.0);
    if (done !== 1'b0)
      fail("done did not fall at RELEASE");
    expect_status("RELEASE after an overrun", S_FLAGS, state_word(STATE_IDLE) | S_SNAPSHOT | S_OVERRUN);
    send(CMD_CLEAR_FLAGS);
    expect_status("CLEAR_FLAGS after an overrun", S_FLAGS, state_word(STATE_IDLE) | S_SNAPSHOT);

    // a refused command whose status update meets the result set in the ring, swept over ring cycles
    program_case_search(0);
    command(CMD_SEARCH, start);
    searches_started++;
    rises = done_rises;
    wait (done_rises > rises);
    arrival = done_rise_time - start;
    for (int k = -1; k < 10; k++) begin
      if (k >= 0) begin
        command(CMD_SEARCH, start);
        searches_started++;
        rises = done_rises;
        host.hold_until_latch(start + arrival - k * RING_PERIOD - RING_PERIOD / 2.0, RING_PERIOD);
        send(CMD_ARM);
        wait (done_rises > rises);
      end
      results_received++;
      wait_status("search end", S_STATE, state_word(STATE_IDLE), 100.0e3, s);
      check_status($sformatf("refused ARM %0d ring cycles before the result set", k), s,
                   S_FLAGS | S_SEQ, state_word(STATE_IDLE) | S_SNAPSHOT | S_READY | seq_word(results_received)
                   | (k >= 0 ? S_CMD_REFUSED : 32'h0));
      if (done !== 1'b1 || done_rises != rises + 1)
        fail($sformatf("done is %b after %0d rises for one result set", done, done_rises - rises));
      read_results(values);
      for (int n = 0; n < 16; n++)
        check($sformatf("result word %0d with a refused ARM %0d ring cycles ahead", n, k), values[n],
              case_results[n][31:0]);
      send(CMD_CLEAR_FLAGS);
      send(CMD_RELEASE);
    end

    // BIST destroys the snapshot
    send(CMD_BIST);
    wait_status("BIST", S_STATE, state_word(STATE_IDLE), 400.0e3, s);
    check_status("after BIST", s, S_FLAGS, state_word(STATE_IDLE));
    send(CMD_SEARCH);
    expect_status("SEARCH after BIST", S_FLAGS, state_word(STATE_IDLE) | S_CMD_REFUSED);
  endtask

  logic [31:0] invalid_prn [5] = '{32'd0, 32'd33, 32'd63, 32'd9, 32'd9};
  logic [31:0] invalid_passes [5] = '{32'd1, 32'd1, 32'd1, 32'd0, 32'(MAX_PASSES + 1)};

  task automatic read_results(output logic [31:0] values [16]);
    logic [6:0]  addresses [];
    logic [31:0] list [];

    addresses = new[16];
    foreach (addresses[n])
      addresses[n] = REG_RESULT + 7'(n);
    read_list(addresses, list);
    foreach (values[n])
      values[n] = list[n];
  endtask

  // CHIP RESET
  task automatic test_reset_chip();
    logic [31:0] s;
    logic [31:0] value;
    realtime     latched;
    int          rises;

    power_up(FAST_SAMPLE_PERIOD);

    // first frame the ring takes after the reset
    write(REG_CONTROL, 32'h4);
    host.wait_latch();
    #(1.0);
    if (frontend_enable !== 1'b1)
      fail("the first frame after rst_n was not taken");
    read_status(s);
    check("STATUS after rst_n", s, 32'h0);

    // rst_n swept over the core cycles of a command transfer and its status update
    for (int k = 0; k < 72; k++) begin
      command(k % 2 ? CMD_ARM : CMD_BIST, latched);
      #(k * core_period * 1.03 + 0.25);
      pulse_reset(1'b0);
      send(CMD_ARM);
      read_status(s);
      check_status($sformatf("ARM in the first frame after rst_n %0d core cycles into a transfer", k), s,
                   32'hFFFF_FFFF, state_word(STATE_ARMED));
      send(CMD_ABORT);
    end

    // rst_n in the middle of a frame, and at its latch edge
    foreach (cut_shifts[n]) begin
      if (cut_shifts[n] < 40) begin
        host.partial_frame({1'b1, REG_CONTROL, 32'h4}, cut_shifts[n]);
      end else begin
        host.frame({1'b1, REG_CONTROL, 32'h4}, response, response_frame, response_time, response_valid);
        if (cut_shifts[n] == 40) begin
          #(RING_PERIOD - host.drive_delay - 2.0);
        end else begin
          @(posedge ring_clk);
          #(3.0);
        end
      end
      pulse_reset(1'b0);
      read(REG_CONTROL, value);
      check($sformatf("CONTROL after rst_n in a frame cut at %0d", cut_shifts[n]), value, 32'h0);
      if (frontend_enable !== 1'b0)
        fail("frontend_enable high after rst_n");
    end

    // rst_n during a capture
    load_case("flip");
    start_capture(0.0);
    #(200.0e3);
    pulse_reset(1'b1);
    read_status(s);
    check("STATUS after rst_n in a capture", s, 32'h0);
    frontend.unalign();

    // rst_n during a search, with another queued
    capture_case("capture before a search");
    program_case_search(0);
    send(CMD_SEARCH);
    send(CMD_SEARCH);
    #(50.0e3);
    rises = done_rises;
    pulse_reset(1'b1);
    read_status(s);
    check("STATUS after rst_n in a search", s, 32'h0);
    #(3 * PASS * core_period);
    read_status(s);
    check("STATUS three passes after rst_n in a search", s, 32'h0);
    if (done_rises != rises)
      fail("a result set appeared after rst_n");

    // rst_n with both domain resets held
    write(REG_CONTROL, 32'h7);
    pulse_reset(1'b1);
    read(REG_CONTROL, value);
    check("CONTROL after rst_n", value, 32'h0);

    // the next capture and search complete
    capture_case("capture after rst_n");
    run_searches(0, 1, 0);
  endtask

  int cut_shifts [5] = '{1, 17, 39, 40, 41};

  task automatic pulse_reset(input bit jitter);
    if (jitter)
      #(0.1 * $urandom_range(0, 97));
    rst_n = 1'b0;
    clear_counts();
    #(RESET_LENGTH);
    if (ring_out !== 1'b0 || done !== 1'b0 || frontend_enable !== 1'b0)
      fail($sformatf("in reset ring_out %b done %b frontend_enable %b", ring_out, done, frontend_enable));
    rst_n = 1'b1;
    host.resume_after_reset();
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] s;
    logic [31:0] value;
    logic [31:0] kept [16];
    logic [31:0] again [16];
    realtime     latched;
    realtime     window;
    int          rises;

    power_up(FAST_SAMPLE_PERIOD);
    load_case("flip");

    // in a capture, with checks while it is held
    start_capture(0.0);
    #(150.0e3);
    write(REG_CONTROL, 32'h1);
    read_status(s);
    check_status("core reset in a capture", s, S_STATE | S_CORE_RESET | S_SAMPLE_RESET,
                 state_word(STATE_CAPTURE) | S_CORE_RESET);
    clear_core_counts();
    send(CMD_ARM);
    write(REG_SEARCH_PRN, 32'd21);
    read(REG_SEARCH_PRN, value);
    check("SEARCH_PRN written in a core reset", value, 32'd21);
    expect_status("ARM in a core reset", S_RING_REFUSED | S_CORE_RESET, S_RING_REFUSED | S_CORE_RESET);
    write(REG_CONTROL, 32'h0);
    send(CMD_ARM);
    expect_status("ARM in the first frame after a core reset", S_FLAGS,
                  state_word(STATE_ARMED) | S_RING_REFUSED);
    send(CMD_CLEAR_FLAGS);
    send(CMD_ABORT);
    frontend.unalign();

    // at its shortest, in a capture
    start_capture(0.0);
    #(100.0e3);
    write(REG_CONTROL, 32'h1);
    write(REG_CONTROL, 32'h0);
    clear_core_counts();
    frontend.unalign();
    start_capture(0.0);
    finish_capture("capture after the shortest core reset");

    // in a search with one queued, while a result set waits: the ring keeps the set
    program_case_search(0);
    send(CMD_SEARCH);
    searches_started++;
    results_received++;
    rises = done_rises;
    wait (done_rises > rises);
    wait_status("search before the core reset", S_STATE, state_word(STATE_IDLE), 100.0e3, s);
    $display("bench: state left search within %0.0f core cycles of done rising", (read_time - done_rise_time) / core_period);
    check_status("result set before the core reset", s, S_FLAGS | S_SEQ,
                 state_word(STATE_IDLE) | S_SNAPSHOT | S_READY | seq_word(results_received));
    read_results(kept);
    for (int n = 0; n < 16; n++)
      check($sformatf("result word %0d before the core reset", n), kept[n], case_results[n][31:0]);
    send(CMD_SEARCH);
    send(CMD_SEARCH);
    #(50.0e3);
    rises = done_rises;
    write(REG_CONTROL, 32'h1);
    write(REG_CONTROL, 32'h0);
    clear_core_counts();
    read_status(s);
    check_status("after a core reset in a search", s, S_FLAGS | S_SEQ,
                 state_word(STATE_IDLE) | S_READY | seq_word(results_received));
    #(3 * PASS * core_period);
    read_status(s);
    check_status("three passes after a core reset in a search", s, S_FLAGS | S_SEQ,
                 state_word(STATE_IDLE) | S_READY | seq_word(results_received));
    if (done !== 1'b1 || done_rises != rises)
      fail("done did not hold through the core reset");
    read_results(again);
    for (int n = 0; n < 16; n++)
      check($sformatf("result word %0d after the core reset", n), again[n], kept[n]);
    send(CMD_RELEASE);

    // swept over the capture-start status transfer
    for (int k = 0; k < 30; k++) begin
      command(CMD_ARM, latched);
      read(REG_STATUS, s);
      check_status("armed before the sweep", s, S_FLAGS, state_word(STATE_ARMED));
      host.wait_latch();
      window = host.latched_time + FRAME - 300.0 - k * 61.0;
      fork
        frontend.trigger_at(window, 1'b0, 3);
      join_none
      write(REG_CONTROL, 32'h1);
      write(REG_CONTROL, 32'h0);
      clear_core_counts();
      read_status(s);
      check_status($sformatf("core reset %0.0f ns after a trigger", 300.0 + k * 61.0), s, S_FLAGS,
                   state_word(STATE_IDLE));
    end

    // swept over a command on its way, with the core clock stopped
    for (int k = -3; k < 9; k++) begin
      // the ABORT before must have reached the core, or the ring refuses the next command
      expect_status("idle before the core clock stops", S_FLAGS, state_word(STATE_IDLE));
      stop_core_clock();
      command(CMD_ARM, latched);
      fork
        begin
          #(latched + FRAME + k * RING_PERIOD + 3.3 - $realtime);
          start_core_clock();
        end
      join_none
      write(REG_CONTROL, 32'h1);
      write(REG_CONTROL, 32'h0);
      clear_core_counts();
      read_status(s);
      check_status($sformatf("core clock restarted %0d ring cycles into a core reset", k), s, S_FLAGS,
                   state_word(STATE_IDLE));
      send(CMD_ARM);
      expect_status("ARM after the command that met a core reset", S_FLAGS, state_word(STATE_ARMED));
      send(CMD_ABORT);
    end

    // the next capture and search complete
    capture_case("capture after core resets");
    run_searches(0, 1, 0);
  endtask

  // A core reset clears the core's counts of searches and passes.
  task automatic clear_core_counts();
    searches_started = 0;
    passes_ended = 0;
    pass_cycles_from_reset = 1'b0;
  endtask

  // SAMPLE RESET
  task automatic test_reset_sample();
    logic [31:0] s;
    realtime     latched;
    int          rises;

    power_up(FAST_SAMPLE_PERIOD);
    load_case("flip");

    // in a capture, with checks while it is held
    start_capture(0.0);
    #(150.0e3);
    write(REG_CONTROL, 32'h2);
    read_status(s);
    check_status("sample reset in a capture", s, S_FLAGS, state_word(STATE_IDLE) | S_SAMPLE_RESET);
    send(CMD_ARM);
    expect_status("ARM in a sample reset", S_FLAGS, state_word(STATE_IDLE) | S_SAMPLE_RESET | S_RING_REFUSED);
    write(REG_CONTROL, 32'h0);
    send(CMD_CLEAR_FLAGS);
    frontend.unalign();
    capture_case("capture after a sample reset");

    // at its shortest, in a search: the search ends, the snapshot stays
    program_case_search(0);
    send(CMD_SEARCH);
    searches_started++;
    #(50.0e3);
    rises = done_rises;
    write(REG_CONTROL, 32'h2);
    write(REG_CONTROL, 32'h0);
    read_status(s);
    check_status("after a sample reset in a search", s, S_FLAGS, state_word(STATE_IDLE) | S_SNAPSHOT);
    #(3 * PASS * core_period);
    expect_status("three passes after a sample reset in a search", S_FLAGS | S_SEQ,
                  state_word(STATE_IDLE) | S_SNAPSHOT | seq_word(results_received));
    if (done_rises != rises)
      fail("a result set appeared after a sample reset in a search");
    pass_cycles_from_reset = 1'b0;
    run_searches(0, 1, 0);

    // swept over the word transfers of a capture
    for (int k = 0; k < 32; k++) begin
      command(CMD_ARM, latched);
      fork
        frontend.trigger_at(latched + 1300.0 + k * 20.3, 1'b0, 3);
      join_none
      read_status(s);
      check_status("capture before the sample reset", s, S_FLAGS, state_word(STATE_CAPTURE));
      write(REG_CONTROL, 32'h2);
      write(REG_CONTROL, 32'h0);
      read_status(s);
      check_status($sformatf("sample reset at word phase %0d", k), s, S_FLAGS, state_word(STATE_IDLE));
    end

    // both domain resets together, in a capture
    start_capture(0.0);
    #(100.0e3);
    write(REG_CONTROL, 32'h3);
    write(REG_CONTROL, 32'h0);
    clear_core_counts();
    frontend.unalign();
    read_status(s);
    check_status("after both domain resets in a capture", s, S_FLAGS, state_word(STATE_IDLE));

    // the next capture and search complete
    capture_case("capture after both domain resets");
    run_searches(0, 1, 0);
  endtask

  // MAIN
  initial begin
    realtime watchdog;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.765625;
    void'($urandom(seed));
    clear_counts();
    $display("bench: test %s, seed %0d, core clock %0.6f ns", test_name, seed, core_period);

    case (test_name)
      "workload":     test_workload();
      "capture":      test_capture();
      "idle":         test_idle();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "queue":        test_queue();
      "ring":         test_ring();
      "reset_chip":   test_reset_chip();
      "reset_core":   test_reset_core();
      "reset_sample": test_reset_sample();
      "errors":       test_errors();
      "peaks":        test_peaks();
      default:        fail({"unknown test ", test_name});
    endcase

    errors += host.errors;
    $display("bench: %0d errors, %0.1f us simulated", errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    realtime limit;

    limit = 30.0e6;
    #(limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
