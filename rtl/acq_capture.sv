// Snapshot capture into the two capture SRAMs and the search read stream.
module acq_capture (
  input  logic        clk_core,
  input  logic        clk_capture,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_core_hs_n,
  input  logic        rst_sample_n,
  input  logic        rst_sample_hs_n,
  input  logic        scan_en,

  // front-end
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,
  input  logic        capture_trigger,

  // sequencer
  input  logic [2:0]  seq_state,
  input  logic        capture_arm,
  output logic        word_arriving,
  output logic        capture_started,
  output logic        capture_done,
  input  logic        stream_active,
  input  logic [11:0] pass_cycle,

  // eight samples a cycle to the matched filter
  output logic [31:0] stream_samples,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch
);

  localparam logic [2:0] IDLE = 3'd0;

  // SAMPLE DOMAIN
  logic [3:0]  sample_port;
  logic        trigger_sync;
  logic        trigger_seen;
  logic        arm_sync;
  logic        ack_sync;
  logic        capturing;
  logic        filled;
  logic [3:0]  slot;
  logic [10:0] words_sent;
  logic [59:0] assembly;
  logic [63:0] word_hold;
  logic        word_req;
  logic        word_ack;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      sample_port <= '0;
    end else begin
      sample_port <= {sample_i, sample_q};
    end
  end

  acq_sync u_sync_trigger (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (capture_trigger),
    .q     (trigger_sync)
  );

  // The armed state is decoded from the sequencer state, so it is registered before it crosses.
  logic arm_send;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arm_send <= 1'b0;
    end else begin
      arm_send <= capture_arm;
    end
  end

  acq_sync u_sync_arm (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (arm_send),
    .q     (arm_sync)
  );

  acq_sync u_sync_ack (
    .clk   (clk_sample),
    .rst_n (rst_sample_hs_n),
    .d     (word_ack),
    .q     (ack_sync)
  );

  // capture state
  logic trigger_rise;
  logic word_complete;

  assign trigger_rise = trigger_sync & ~trigger_seen;
  assign word_complete = capturing & (slot == 4'd15);

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      trigger_seen <= 1'b0;
      capturing <= 1'b0;
      filled <= 1'b0;
      slot <= '0;
      words_sent <= '0;
      assembly <= '0;
    end else begin
      trigger_seen <= trigger_sync;
      if (!arm_sync) begin
        capturing <= 1'b0;
        filled <= 1'b0;
        slot <= '0;
        words_sent <= '0;
      end else if (capturing) begin
        slot <= slot + 4'd1;
        assembly <= {sample_port, assembly[59:4]};
        if (word_complete) begin
          words_sent <= words_sent + 11'd1;
          if (words_sent == 11'd2047) begin
            capturing <= 1'b0;
            filled <= 1'b1;
          end
        end
      end else if (trigger_rise & ~filled) begin
        capturing <= 1'b1;
      end
    end
  end

  // word handshake, sample side
  always_ff @(posedge clk_sample or negedge rst_sample_hs_n) begin
    if (!rst_sample_hs_n) begin
      word_hold <= '0;
      word_req <= 1'b0;
    end else if (word_complete) begin
      word_hold <= {sample_port, assembly};
      word_req <= ~word_req;
    end
  end

  // CORE DOMAIN HANDSHAKE
  // The acknowledge follows the request in every state, also while the core is held in reset, so a
  // word that nobody takes still completes its handshake. The request passes one more register
  // after its synchronizer, so that word_arriving opens the gated capture clock a cycle ahead of
  // the word and keeps it open for the cycle after, while the sequencer is armed.
  logic req_sync;
  logic req_late;
  logic word_new;
  logic word_take;

  acq_sync u_sync_word (
    .clk   (clk_core),
    .rst_n (rst_core_hs_n),
    .d     (word_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_hs_n) begin
    if (!rst_core_hs_n) begin
      req_late <= 1'b0;
      word_ack <= 1'b0;
    end else begin
      req_late <= req_sync;
      word_ack <= req_late;
    end
  end

  assign word_new = req_late ^ word_ack;
  assign word_take = word_new & capture_arm;
  assign word_arriving = (req_sync ^ req_late) | word_new;

  // SRAM ACCESS
  logic [1:0]  men;
  logic        wen;
  logic        ren;
  logic [9:0]  addr;
  logic [63:0] din;
  logic [10:0] words_stored;
  logic        stream_read;
  logic [10:0] stream_word;

  assign stream_read = stream_active & ~pass_cycle[0];
  assign stream_word = pass_cycle[11:1] + 11'd2;

  always_ff @(posedge clk_capture or negedge rst_core_n) begin
    if (!rst_core_n) begin
      men <= '0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= '0;
      words_stored <= '0;
      capture_started <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_started <= 1'b0;
      capture_done <= 1'b0;
      if (!capture_arm) begin
        words_stored <= '0;
      end
      if (word_take) begin
        men <= {words_stored[10], ~words_stored[10]};
        wen <= 1'b1;
        ren <= 1'b0;
        addr <= words_stored[9:0];
        words_stored <= words_stored + 11'd1;
        capture_started <= (words_stored == 11'd0);
        capture_done <= (words_stored == 11'd2047);
      end else if (stream_read) begin
        men <= {stream_word[10], ~stream_word[10]};
        wen <= 1'b0;
        ren <= 1'b1;
        addr <= stream_word[9:0];
      end else begin
        men <= '0;
      end
    end
  end

  always_ff @(posedge clk_capture or negedge rst_core_n) begin
    if (!rst_core_n) begin
      din <= '0;
    end else if (word_take) begin
      din <= word_hold;
    end
  end

  // MACROS
  logic [63:0] dout [2];

  acq_sram_1024x64 u_cap0 (
    .clk           (clk_capture),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (men[0]),
    .wen           (wen),
    .ren           (ren),
    .addr          (addr),
    .din           (din),
    .dout          (dout[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  acq_sram_1024x64 u_cap1 (
    .clk           (clk_capture),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (men[1]),
    .wen           (wen),
    .ren           (ren),
    .addr          (addr),
    .din           (din),
    .dout          (dout[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  // READ STREAM
  // Cycle t of a pass takes samples 8t to 8t + 7. Word w is read at the end of cycle 2w - 3, so its data
  // register holds it in cycles 2w - 1 and 2w and its halves reach stream_samples in cycles 2w and 2w + 1.
  logic        next_macro;
  logic [63:0] stream_source;

  assign next_macro = (pass_cycle >= 12'd2047) & (pass_cycle != 12'd4095);
  assign stream_source = dout[next_macro];

  always_ff @(posedge clk_capture or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_samples <= '0;
    end else if (stream_active) begin
      stream_samples <= pass_cycle[0] ? stream_source[31:0] : stream_source[63:32];
    end
  end

  // CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic core_reset_seen;

  initial begin
    core_reset_seen = 1'b0;
    wait (rst_core_n === 1'b0);
    core_reset_seen = 1'b1;
  end

  logic sample_reset_seen;

  initial begin
    sample_reset_seen = 1'b0;
    wait (rst_sample_hs_n === 1'b0);
    sample_reset_seen = 1'b1;
  end

  // Leaving idle for a search at edge 0: root enable at edge 1, read address at edge 2, SRAM read at
  // edge 3 and its data register at edge 4.
  logic [2:0] stream_history;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_history <= '0;
    end else begin
      stream_history <= {stream_history[1:0], stream_active};
    end
  end

  idle_exit : assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || !core_reset_seen)
                               (stream_history[1] & ~stream_history[2]) |-> ((|men) & ren & ~wen));

  sram_idle : assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || !core_reset_seen)
                               ((seq_state == IDLE) & $past(seq_state == IDLE))
                               |-> ((men == 2'b00) & ~(bist_en & bist_men)));

  word_acknowledged : assert property (@(posedge clk_sample)
                                       disable iff (rst_sample_hs_n !== 1'b1 || !sample_reset_seen)
                                       word_complete |-> (ack_sync == word_req));

endmodule
