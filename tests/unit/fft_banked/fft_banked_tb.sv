// Block bench that runs the FFT with shift-register and with banked delay lines side by side.
`timescale 1ns / 1ps

module fft_banked_tb;

  localparam int STREAMS = 48;
  localparam int POINTS = 128;
  localparam int LIMIT = 768;                  // largest input component
  localparam int DRAIN_CYCLES = 2 * POINTS + 8; // longer than the latency
  localparam int STOP_PERCENT = 2;             // chance of a root gate stop before a cycle
  localparam int SHOWN = 10;                   // mismatches printed in full

  typedef enum int {
    VALID, FIRST, LAST, BIN, TAG, WORD_RE, WORD_IM, LINE1, LINE2, LINE3, GATES1, GATES2, GATES3, KINDS
  } kind_t;

  localparam string KIND_NAMES [KINDS] = '{
    "out_valid", "out_first", "out_last", "out_bin", "out_tag", "out_re", "out_im",
    "stage 1 line", "stage 2 line", "stage 3 line", "stage 1 gates", "stage 2 gates", "stage 3 gates"
  };

  // core cycle as driven
  typedef struct {
    bit                 enable;
    bit                 valid;
    bit                 first;
    bit                 negate;
    logic signed [11:0] re;
    logic signed [11:0] im;
    logic [5:0]         tag;
    int                 fall_ns;    // rst_n falls this long after the falling edge, 0 for none
    bit                 rise;       // rst_n rises 2 ns after the falling edge
  } core_cycle_t;

  logic        clk = 1'b0;
  logic        fft_clk;
  logic        root_enable = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_negate = 1'b0;
  logic signed [11:0] in_re = '0;
  logic signed [11:0] in_im = '0;
  logic [5:0]  in_tag = '0;

  logic        reference_valid, banked_valid;
  logic        reference_first, banked_first;
  logic        reference_last, banked_last;
  logic [6:0]  reference_bin, banked_bin;
  logic signed [18:0] reference_re, banked_re;
  logic signed [18:0] reference_im, banked_im;
  logic [5:0]  reference_tag, banked_tag;

  // CLOCKS
  always #5 clk = !clk;

  acq_clock_gate u_root (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (1'b0),
    .gclk    (fft_clk)
  );

  // FFTS
  acq_fft #(.BANKED(1'b0)) u_reference (
    .clk       (fft_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_negate (in_negate),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_valid (reference_valid),
    .out_first (reference_first),
    .out_last  (reference_last),
    .out_bin   (reference_bin),
    .out_re    (reference_re),
    .out_im    (reference_im),
    .out_tag   (reference_tag)
  );

  acq_fft #(.BANKED(1'b1)) u_banked (
    .clk       (fft_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_negate (in_negate),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_valid (banked_valid),
    .out_first (banked_first),
    .out_last  (banked_last),
    .out_bin   (banked_bin),
    .out_re    (banked_re),
    .out_im    (banked_im),
    .out_tag   (banked_tag)
  );

  // SCHEDULE
  core_cycle_t schedule [$];
  bit          release_pending;
  logic [5:0]  frame_tag;

  int frames;
  int back_to_back;
  int after_gap;
  int after_drain;
  int aborts;
  int stops_in_frames;
  int stops_in_gaps;
  int resets_in_frames;
  int resets_in_gaps;

  function automatic logic signed [11:0] component();
    return 12'(int'($urandom_range(2 * LIMIT)) - LIMIT);
  endfunction

  function automatic void push(bit enable, bit valid, bit first, bit negate,
                               logic signed [11:0] re, logic signed [11:0] im, logic [5:0] tag);
    core_cycle_t entry;
    entry = '{enable, valid, first, negate, re, im, tag, 0, release_pending};
    release_pending = 1'b0;
    schedule.push_back(entry);
  endfunction

  // A stop shuts the root gate for a few core cycles and puts other values on the inputs,
  // which the FFT must never take.
  function automatic void maybe_stop(bit in_frame);
    if ($urandom_range(99) < STOP_PERCENT) begin
      repeat ($urandom_range(12, 1)) begin
        push(1'b0, 1'($urandom), 1'($urandom), 1'($urandom), component(), component(), 6'($urandom));
      end
      if (in_frame) begin
        stops_in_frames++;
      end else begin
        stops_in_gaps++;
      end
    end
  endfunction

  function automatic void point(bit first, bit negate, logic signed [11:0] re, logic signed [11:0] im);
    maybe_stop(!first);
    push(1'b1, 1'b1, first, negate, re, im, frame_tag);
  endfunction

  function automatic void gap(int cycles);
    repeat (cycles) begin
      maybe_stop(1'b0);
      push(1'b1, 1'b0, 1'b0, 1'($urandom), component(), component(), 6'($urandom));
    end
  endfunction

  // rst_n falls in the last cycle pushed, before or after its rising edge, or in a stop after
  // it. It stays low for a few core cycles with the root gate open or shut, and rises in the
  // next cycle pushed.
  function automatic void reset_pulse();
    int falls [6] = '{3, 4, 6, 7, 8, 9};
    if ($urandom_range(3) == 0) begin
      repeat ($urandom_range(3, 1)) begin
        push(1'b0, 1'b0, 1'b0, 1'b0, component(), component(), 6'($urandom));
      end
    end
    schedule[$].fall_ns = falls[$urandom_range(5)];
    repeat ($urandom_range(4, 1)) begin
      push(1'($urandom), 1'b0, 1'b0, 1'b0, component(), component(), 6'($urandom));
    end
    release_pending = 1'b1;
  endfunction

  // A frame that is cut by a reset before point cut, or aborted at point abort_at. An abort
  // stops the clock with the first missing point, a zero, already on the inputs, and the rest
  // of the frame follows as zeros once the clock runs again.
  function automatic void frame(int cut, int abort_at);
    frame_tag = 6'($urandom);
    for (int p = 0; p < POINTS; p++) begin
      if (p == cut) begin
        reset_pulse();
        resets_in_frames++;
        return;
      end
      if (p == abort_at) begin
        repeat ($urandom_range(40, 1)) begin
          push(1'b0, 1'b1, 1'b0, 1'b0, '0, '0, frame_tag);
        end
        aborts++;
      end
      if (p >= abort_at) begin
        point(1'b0, 1'b0, '0, '0);
      end else begin
        point(p == 0, 1'($urandom), component(), component());
      end
    end
    frames++;
  endfunction

  // Streams end in turn with a reset inside their last frame, with a reset in the gap after it
  // while its outputs are still due, and with no reset, in which case the next stream starts
  // after a drain.
  function automatic void stream(int index);
    int count;
    int ending;
    int cut;
    int abort_at;

    count = $urandom_range(4, 2);
    ending = index % 3;
    for (int f = 0; f < count; f++) begin
      if (f == 0 && index > 0 && (index - 1) % 3 == 2) begin
        gap(DRAIN_CYCLES + $urandom_range(63));
        after_drain++;
      end else if (f == 0) begin
        gap($urandom_range(3));
      end else begin
        case ($urandom_range(4))
          0, 1: begin
            back_to_back++;
          end
          2, 3: begin
            gap($urandom_range(200, 1));
            after_gap++;
          end
          default: begin
            gap(DRAIN_CYCLES + $urandom_range(63));
            after_drain++;
          end
        endcase
      end

      cut = (ending == 0 && f == count - 1) ? $urandom_range(POINTS - 1, 1) : POINTS;
      abort_at = ((index % 4 == 3 && f == 1) || $urandom_range(99) < 5) ? $urandom_range(POINTS - 1, 1) : POINTS;
      frame(cut, abort_at);
    end

    if (ending == 1) begin
      gap($urandom_range(POINTS, 1));
      reset_pulse();
      resets_in_gaps++;
    end
  endfunction

  // DRIVER
  // Inputs change 1 ns after the falling core edge, clear of the comparisons made on that edge
  // and while the root gate's latch is open.
  initial begin
    repeat (3) begin
      push(1'b1, 1'b0, 1'b0, 1'b0, '0, '0, '0);
    end
    release_pending = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      stream(s);
    end
    gap(DRAIN_CYCLES);

    foreach (schedule[i]) begin
      int elapsed;

      @(negedge clk);
      #1;
      root_enable = schedule[i].enable;
      in_valid = schedule[i].valid;
      in_first = schedule[i].first;
      in_negate = schedule[i].negate;
      in_re = schedule[i].re;
      in_im = schedule[i].im;
      in_tag = schedule[i].tag;
      elapsed = 1;
      if (schedule[i].rise) begin
        #1;
        rst_n = 1'b1;
        elapsed = 2;
      end
      if (schedule[i].fall_ns != 0) begin
        #(schedule[i].fall_ns - elapsed);
        rst_n = 1'b0;
      end
    end

    @(negedge clk);
    summarize();
    $finish;
  end

  // COMPARISON
  longint compares [KINDS];
  int     mismatches [KINDS];
  int     errors;
  int     unknown_valid;
  int     unknown_words;
  int     fft_cycles;
  int     edges_since_reset;
  int     outputs;
  int     output_frames;
  bit     words_known;      // an out_first has come since the last reset
  bit     started;
  bit     same_word [1:3];  // both lines of the stage take the same word at the coming edge
  bit [63:0] agreed [1:3];  // bit i: the same word went into both lines i edges ago
  int     last_difference [1:3];
  int     late_differences;
  logic [7:0] bank_clocks [1:3];
  bit [7:0] bank_pulses [1:3]; // banks clocked since the last falling FFT edge

  task automatic compare(kind_t kind, logic [31:0] reference, logic [31:0] banked);
    compares[kind]++;
    if (banked !== reference) begin
      mismatches[kind]++;
      if (errors < SHOWN) begin
        $display("mismatch of %s in FFT cycle %0d (%0d since reset): reference %h, banked %h",
                 KIND_NAMES[kind], fft_cycles, edges_since_reset, reference, banked);
      end
      errors++;
    end
  endtask

  function automatic bit same_line_word(logic reference_combine, logic banked_combine,
                                        logic [31:0] reference_difference, logic [31:0] banked_difference,
                                        logic [31:0] reference_in, logic [31:0] banked_in);
    if (reference_combine !== banked_combine) begin
      return 1'b0;
    end
    if (reference_combine !== 1'b0 && reference_difference !== banked_difference) begin
      return 1'b0;
    end
    if (reference_combine !== 1'b1 && reference_in !== banked_in) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

`define SAME_LINE_WORD(STAGE) same_line_word(u_reference.STAGE.combine, u_banked.STAGE.combine, \
    32'({u_reference.STAGE.difference_re, u_reference.STAGE.difference_im}), \
    32'({u_banked.STAGE.difference_re, u_banked.STAGE.difference_im}), \
    32'({u_reference.STAGE.in_re, u_reference.STAGE.in_im}), 32'({u_banked.STAGE.in_re, u_banked.STAGE.in_im}))

  always @(negedge rst_n) begin
    edges_since_reset = 0;
    words_known = 1'b0;
    for (int n = 1; n <= 3; n++) begin
      agreed[n] = '0;
    end
  end

  // After a reset the lines of stages 1 and 2 give out words from before it for 64 and 32
  // cycles, and these differ between the two kinds of line. They pass on into the lines of
  // stages 2 and 3, so each line is compared only on words that went into both lines alike.
  // The words are taken 1.5 ns before the rising core edge, clear of the edges of rst_n.
  always @(negedge clk) begin
    #3.5;
    same_word[1] = `SAME_LINE_WORD(u_stage1);
    same_word[2] = `SAME_LINE_WORD(u_stage2);
    same_word[3] = `SAME_LINE_WORD(u_stage3);
  end

  always @(posedge fft_clk) begin
    started = 1'b1;
    if (rst_n === 1'b1) begin
      edges_since_reset++;
      for (int n = 1; n <= 3; n++) begin
        agreed[n] = {agreed[n][62:0], same_word[n]};
        if (!same_word[n]) begin
          if (edges_since_reset > last_difference[n]) begin
            last_difference[n] = edges_since_reset;
          end
          if (edges_since_reset > 2 * POINTS) begin
            late_differences++;
          end
        end
      end
    end
  end

`undef SAME_LINE_WORD

  // BANK CLOCKS
  function automatic logic [7:0] rising(logic [7:0] level, logic [7:0] previous);
    for (int j = 0; j < 8; j++) begin
      rising[j] = level[j] === 1'b1 && previous[j] !== 1'b1;
    end
  endfunction

  always @(u_banked.u_stage1.g_banked.u_line.bank_clk) begin
    bank_pulses[1] |= rising(8'(u_banked.u_stage1.g_banked.u_line.bank_clk), bank_clocks[1]);
    bank_clocks[1] = 8'(u_banked.u_stage1.g_banked.u_line.bank_clk);
  end

  always @(u_banked.u_stage2.g_banked.u_line.bank_clk) begin
    bank_pulses[2] |= rising(8'(u_banked.u_stage2.g_banked.u_line.bank_clk), bank_clocks[2]);
    bank_clocks[2] = 8'(u_banked.u_stage2.g_banked.u_line.bank_clk);
  end

  always @(u_banked.u_stage3.g_banked.u_line.bank_clk) begin
    bank_pulses[3] |= rising(8'(u_banked.u_stage3.g_banked.u_line.bank_clk), bank_clocks[3]);
    bank_clocks[3] = 8'(u_banked.u_stage3.g_banked.u_line.bank_clk);
  end

  // CHECKS
  always @(negedge fft_clk) begin
    if (started) begin
      fft_cycles++;
      if ($isunknown(reference_valid) || $isunknown(banked_valid)) begin
        if (unknown_valid < SHOWN) begin
          $display("unknown out_valid in FFT cycle %0d: reference %b, banked %b",
                   fft_cycles, reference_valid, banked_valid);
        end
        unknown_valid++;
      end

      compare(VALID, 32'(reference_valid), 32'(banked_valid));
      compare(FIRST, 32'(reference_first), 32'(banked_first));
      compare(LAST, 32'(reference_last), 32'(banked_last));
      compare(BIN, 32'(reference_bin), 32'(banked_bin));
      compare(TAG, 32'(reference_tag), 32'(banked_tag));

      // Both pipelines still hold words from before a reset, which no valid output uses and
      // which differ between the two kinds of line, so the words wait for the next out_first.
      if (rst_n === 1'b1 && reference_first === 1'b1) begin
        words_known = 1'b1;
        output_frames++;
      end
      if (words_known) begin
        compare(WORD_RE, 32'(reference_re), 32'(banked_re));
        compare(WORD_IM, 32'(reference_im), 32'(banked_im));
        if (reference_valid === 1'b1) begin
          outputs++;
          if ($isunknown({reference_re, reference_im})) begin
            unknown_words++;
          end
        end
      end

      // The banked line restarts its phase at a reset and the shift register does not, so a
      // line's output is compared only once the word that leaves went in after the reset.
      if (rst_n === 1'b1) begin
        if (agreed[1][63]) begin
          compare(LINE1, 32'({u_reference.u_stage1.held_re, u_reference.u_stage1.held_im}),
                         32'({u_banked.u_stage1.held_re, u_banked.u_stage1.held_im}));
        end
        if (agreed[2][31]) begin
          compare(LINE2, 32'({u_reference.u_stage2.held_re, u_reference.u_stage2.held_im}),
                         32'({u_banked.u_stage2.held_re, u_banked.u_stage2.held_im}));
        end
        if (agreed[3][15]) begin
          compare(LINE3, 32'({u_reference.u_stage3.held_re, u_reference.u_stage3.held_im}),
                         32'({u_banked.u_stage3.held_re, u_banked.u_stage3.held_im}));
        end
      end

      // Edge n since the reset ends the cycle of phase n - 1, and only that phase's bank may
      // have been clocked, also over any stop before it.
      if (rst_n === 1'b1 && edges_since_reset > 0) begin
        compare(GATES1, 32'(8'b1 << ((edges_since_reset - 1) % 8)), 32'(bank_pulses[1]));
        compare(GATES2, 32'(8'b1 << ((edges_since_reset - 1) % 8)), 32'(bank_pulses[2]));
        compare(GATES3, 32'(8'b1 << ((edges_since_reset - 1) % 4)), 32'(bank_pulses[3]));
      end
      for (int n = 1; n <= 3; n++) begin
        bank_pulses[n] = '0;
      end
    end
  end

  // SUMMARY
  function automatic void summarize();
    string counts;
    string problems;
    longint total;
    int events [string];

    events = '{"frames": frames, "back-to-back frames": back_to_back, "frames after a gap": after_gap,
               "frames after a drain": after_drain, "aborts": aborts, "stops in frames": stops_in_frames,
               "stops in gaps": stops_in_gaps, "resets in frames": resets_in_frames,
               "resets in gaps": resets_in_gaps, "output frames": output_frames, "valid outputs": outputs};

    counts = "";
    problems = "";
    total = 0;
    for (int k = 0; k < KINDS; k++) begin
      counts = {counts, $sformatf(" %s %0d", KIND_NAMES[k], compares[k])};
      total += compares[k];
      if (compares[k] == 0) begin
        problems = {problems, $sformatf(" no comparison of %s,", KIND_NAMES[k])};
      end
      if (mismatches[k] != 0) begin
        problems = {problems, $sformatf(" %0d mismatches of %s,", mismatches[k], KIND_NAMES[k])};
      end
    end
    $display("comparisons:%s", counts);
    $display("events: frames %0d (back to back %0d, after a gap %0d, after a drain %0d), aborts %0d,",
             frames, back_to_back, after_gap, after_drain, aborts);
    $display("        stops %0d in frames and %0d in gaps, resets %0d in frames and %0d in gaps,",
             stops_in_frames, stops_in_gaps, resets_in_frames, resets_in_gaps);
    $display("        output frames %0d with %0d valid outputs, FFT cycles %0d", output_frames, outputs, fft_cycles);
    $display("line inputs last differed %0d, %0d and %0d edges after a reset in stages 1, 2 and 3",
             last_difference[1], last_difference[2], last_difference[3]);

    if (late_differences != 0) begin
      problems = {problems, $sformatf(" line inputs differ in %0d edges long after a reset,", late_differences)};
    end

    if (unknown_valid != 0) begin
      problems = {problems, $sformatf(" out_valid unknown in %0d cycles,", unknown_valid)};
    end
    if (unknown_words != 0) begin
      problems = {problems, $sformatf(" unknown words in %0d valid outputs,", unknown_words)};
    end
    foreach (events[name]) begin
      if (events[name] == 0) begin
        problems = {problems, $sformatf(" no %s,", name)};
      end
    end

    if (problems == "") begin
      $display("FFT-BANKED PASS: %0d comparisons over %0d FFT cycles, no mismatch", total, fft_cycles);
    end else begin
      $error("the banked FFT differs from the reference or the run missed a case");
      $display("FFT-BANKED FAIL:%s", problems.substr(0, problems.len() - 2));
    end
  endfunction

endmodule
