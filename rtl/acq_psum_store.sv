// Partial-sum store: write gather, bank transpose, ping-pong buffers and read-out to the FFT.
module acq_psum_store #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,

  // sequencer
  input  logic [2:0]          seq_state,
  input  logic                search_active,
  input  logic                fft_running,       // the FFT clock passes the next edge
  input  logic                peak_abort,
  input  logic [10:0]         pass_offset,
  input  logic                pass_last,
  input  logic [8:0]          pass_number,
  input  logic [3:0]          search_number,
  output logic                pass_end,
  output logic [31:0]         st_signature,
  output logic [12:0]         st_signature_tag,

  // matched filter
  input  logic [24*LANES-1:0] lane_sums,
  input  logic [LANES/8-1:0]  group_done,

  // FFT input
  output logic                fft_valid,
  output logic                fft_first,
  output logic                fft_negate,
  output logic signed [11:0]  fft_re,
  output logic signed [11:0]  fft_im,
  output logic [17:0]         fft_tag,
  output logic                search_epoch,      // epoch of the frames that the peak takes

  // memory BIST
  input  logic                bist_en,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [9:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_compare,
  input  logic                bist_expect,
  output logic [7:0]          bist_mismatch
);

  localparam int GROUPS = LANES / 8;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int READ_BITS = LANE_BITS + 8;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // BUFFER PORTS
  logic [3:0]  men [2];
  logic        wen [2];
  logic        ren [2];
  logic [7:0]  addr [2];
  logic [47:0] dout [2][4];

  // WRITE GATHER
  // Bank m of group g takes {I, Q} of lane 8g + m + 4 in its upper half and of lane 8g + m in its lower
  // half, at address {g, s}. The gather register is the data input of all eight banks.
  logic [191:0] gather;
  logic [191:0] group_word [GROUPS];
  logic         gather_load;
  logic         gather_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_bank
      assign group_word[g][48*m +: 48] = {lane_sums[24*(8*g+m+4) +: 24], lane_sums[24*(8*g+m) +: 24]};
    end
  end

  assign gather_load = |group_done;
  assign gather_group = (GROUPS > 1) & group_done[GROUPS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather <= '0;
    end else if (gather_load) begin
      gather <= group_word[gather_group];
    end
  end

  // WRITE SEQUENCE
  logic       write_buffer;                // buffer of the pass being written
  logic [6:0] write_sub_block;
  logic       write_valid;                 // the banks write the gather register in this cycle
  logic       write_group;
  logic [6:0] written_sub_block;
  logic       write_first;
  logic       write_last;

  assign write_first = (written_sub_block == 7'd0) & ~write_group;
  assign write_last = (written_sub_block == 7'd127) & (write_group == 1'(GROUPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_sub_block <= '0;
      write_valid <= 1'b0;
      write_group <= 1'b0;
      written_sub_block <= '0;
    end else if (!search_active) begin
      write_sub_block <= '0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= gather_load;
      if (gather_load) begin
        write_group <= gather_group;
        written_sub_block <= write_sub_block;
      end
      if (group_done[GROUPS-1]) begin
        write_sub_block <= write_sub_block + 7'd1;
      end
      if (write_valid & write_last) begin
        write_buffer <= ~write_buffer;
      end
    end
  end

  // PASS ATTRIBUTES
  logic [10:0] buffer_offset [2];
  logic        buffer_last [2];
  logic [12:0] buffer_tag [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        buffer_offset[b] <= '0;
        buffer_last[b] <= 1'b0;
        buffer_tag[b] <= '0;
      end
    end else if (write_valid & write_first) begin
      buffer_offset[write_buffer] <= pass_offset;
      buffer_last[write_buffer] <= pass_last;
      buffer_tag[write_buffer] <= {search_number, pass_number};
    end
  end

  // PASS SIGNATURE
  logic [31:0] signature;
  logic [31:0] folded;
  logic [31:0] signature_base;
  logic [31:0] signature_next;

  always_comb begin
    folded = '0;
    for (int i = 0; i < 6; i++) begin
      folded ^= gather[32*i +: 32];
    end
  end

  assign signature_base = write_first ? 32'd0 : signature;
  assign signature_next = {signature_base[30:0], 1'b0} ^ (signature_base[31] ? POLYNOMIAL : 32'd0) ^ folded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
      st_signature <= '0;
      st_signature_tag <= '0;
      pass_end <= 1'b0;
    end else begin
      pass_end <= search_active & write_valid & write_last;
      if (write_valid) begin
        signature <= signature_next;
      end
      if (search_active & write_valid & write_last) begin
        st_signature <= signature_next;
        st_signature_tag <= buffer_tag[write_buffer];
      end
    end
  end

  // READ-OUT
  // A pass is read lane by lane, each lane plain and then flipped, one sub-block a cycle. It starts in
  // the cycle after pass_end. Passes 4,096 cycles apart give back-to-back frames, the last read of one
  // pass being issued on the edge that restarts the count for the next.
  logic                 read_active;
  logic                 read_buffer;
  logic [READ_BITS-1:0] read_count;        // {lane, flip, sub-block}
  logic [LANE_BITS-1:0] read_lane;
  logic                 read_flip;
  logic [6:0]           read_sub_block;
  logic [7:0]           read_address;
  logic [1:0]           read_bank;

  assign read_lane = read_count[READ_BITS-1 -: LANE_BITS];
  assign read_flip = read_count[7];
  assign read_sub_block = read_count[6:0];
  assign read_bank = read_lane[1:0];
  assign read_address = {(LANES > 8) & read_lane[LANE_BITS-1], read_sub_block};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      read_count <= '0;
    end else if (!search_active) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (pass_end) begin
      read_active <= 1'b1;
      read_buffer <= ~write_buffer;
      read_count <= '0;
    end else if (read_active) begin
      read_count <= read_count + 1'b1;
      if (read_count == '1) begin
        read_active <= 1'b0;
      end
    end
  end

  // read pipeline: issue, SRAM read, data register, then the FFT input register
  logic [2:0]           stage_valid;
  logic [2:0]           stage_buffer;
  logic [2:0]           stage_flip;
  logic [1:0]           stage_bank [3];
  logic [LANE_BITS-1:0] stage_lane [3];
  logic [6:0]           stage_sub_block [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_buffer <= '0;
      stage_flip <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_bank[i] <= '0;
        stage_lane[i] <= '0;
        stage_sub_block[i] <= '0;
      end
    end else if (!search_active) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_active};
      stage_buffer <= {stage_buffer[1:0], read_buffer};
      stage_flip <= {stage_flip[1:0], read_flip};
      stage_bank[0] <= read_bank;
      stage_lane[0] <= read_lane;
      stage_sub_block[0] <= read_sub_block;
      for (int i = 1; i < 3; i++) begin
        stage_bank[i] <= stage_bank[i-1];
        stage_lane[i] <= stage_lane[i-1];
        stage_sub_block[i] <= stage_sub_block[i-1];
      end
    end
  end

  // FFT INPUT REGISTER
  // Bank, half and buffer are selected here so the FFT starts from a register.
  logic [47:0] read_word;
  logic [23:0] read_half;
  logic        read_upper;

  assign read_word = dout[stage_buffer[2]][stage_bank[2]];
  assign read_upper = stage_lane[2][2];
  assign read_half = read_upper ? read_word[47:24] : read_word[23:0];

  // The epoch changes only at an abort after a point of the current epoch went to the FFT. A search
  // aborted before its first point leaves it as it was, so frames that an earlier abort left in the
  // FFT never match again, however short the searches in between.
  logic epoch_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_epoch <= 1'b0;
      epoch_used <= 1'b0;
    end else if (peak_abort) begin
      search_epoch <= search_epoch ^ epoch_used;
      epoch_used <= 1'b0;
    end else if (stage_valid[2] & search_active) begin
      epoch_used <= 1'b1;
    end
  end

  // An abort stops the FFT clock inside a frame. The points that frame still lacks are sent as zeros,
  // the first on the abort edge itself and the rest once the FFT clock runs again, so the FFT sees whole
  // frames and the peak drops them by their epoch. The store clock also runs in BIST, when the FFT clock
  // does not, so the register holds on edges that the FFT does not take.
  logic [6:0] frame_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_negate <= 1'b0;
      fft_re <= '0;
      fft_im <= '0;
      fft_tag <= '0;
      frame_owed <= '0;
    end else if (stage_valid[2] & search_active) begin
      fft_valid <= 1'b1;
      fft_first <= (stage_sub_block[2] == 7'd0);
      fft_negate <= stage_flip[2] & stage_sub_block[2][6];
      fft_re <= read_half[23:12];
      fft_im <= read_half[11:0];
      fft_tag <= {search_epoch, buffer_last[stage_buffer[2]], stage_flip[2], 4'(stage_lane[2]),
                  buffer_offset[stage_buffer[2]]};
      frame_owed <= 7'd127 - stage_sub_block[2];
    end else if (fft_running & (frame_owed != 7'd0)) begin
      fft_valid <= 1'b1;
      fft_first <= 1'b0;
      fft_negate <= 1'b0;
      fft_re <= '0;
      fft_im <= '0;
      frame_owed <= frame_owed - 7'd1;
    end else if (fft_running) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
    end
  end

  // BUFFER CONTROL
  logic write_issue;
  logic read_issue;

  assign write_issue = search_active & gather_load;
  assign read_issue = search_active & read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        men[b] <= '0;
        wen[b] <= 1'b0;
        ren[b] <= 1'b0;
        addr[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_issue & (write_buffer == 1'(b))) begin
          men[b] <= 4'hF;
          wen[b] <= 1'b1;
          ren[b] <= 1'b0;
          addr[b] <= {(GROUPS > 1) & gather_group, write_sub_block};
        end else if (read_issue & (read_buffer == 1'(b))) begin
          men[b] <= 4'(1) << read_bank;
          wen[b] <= 1'b0;
          ren[b] <= 1'b1;
          addr[b] <= read_address;
        end else begin
          men[b] <= '0;
        end
      end
    end
  end

  // MACROS
  acq_sram_256x48 u_ps0_b0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[0][0]),
    .wen           (wen[0]),
    .ren           (ren[0]),
    .addr          (addr[0]),
    .din           (gather[47:0]),
    .dout          (dout[0][0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  acq_sram_256x48 u_ps0_b1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[0][1]),
    .wen           (wen[0]),
    .ren           (ren[0]),
    .addr          (addr[0]),
    .din           (gather[95:48]),
    .dout          (dout[0][1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  acq_sram_256x48 u_ps0_b2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[0][2]),
    .wen           (wen[0]),
    .ren           (ren[0]),
    .addr          (addr[0]),
    .din           (gather[143:96]),
    .dout          (dout[0][2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  acq_sram_256x48 u_ps0_b3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[0][3]),
    .wen           (wen[0]),
    .ren           (ren[0]),
    .addr          (addr[0]),
    .din           (gather[191:144]),
    .dout          (dout[0][3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  acq_sram_256x48 u_ps1_b0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[1][0]),
    .wen           (wen[1]),
    .ren           (ren[1]),
    .addr          (addr[1]),
    .din           (gather[47:0]),
    .dout          (dout[1][0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  acq_sram_256x48 u_ps1_b1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[1][1]),
    .wen           (wen[1]),
    .ren           (ren[1]),
    .addr          (addr[1]),
    .din           (gather[95:48]),
    .dout          (dout[1][1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5])
  );

  acq_sram_256x48 u_ps1_b2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[1][2]),
    .wen           (wen[1]),
    .ren           (ren[1]),
    .addr          (addr[1]),
    .din           (gather[143:96]),
    .dout          (dout[1][2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[6])
  );

  acq_sram_256x48 u_ps1_b3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (men[1][3]),
    .wen           (wen[1]),
    .ren           (ren[1]),
    .addr          (addr[1]),
    .din           (gather[191:144]),
    .dout          (dout[1][3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[7])
  );

  // CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  sram_idle : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
                   ((seq_state == IDLE) & $past(seq_state == IDLE))
                   |-> ((men[0] == 4'h0) & (men[1] == 4'h0) & ~(bist_en & bist_men)));

  bank_conflict : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   ~(write_issue & read_issue & (write_buffer == read_buffer)));

  readout_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   pass_end |-> (~read_active | (read_count == '1)));

  // At 16 lanes the read-out of a pass takes the whole pass, so a pass that starts in the cycle after the
  // one before keeps the FFT busy in every cycle, across lanes, passes and a search boundary. Any other
  // pass must start after a lead-in, at least 157 cycles later. The read count tells at the first write
  // of a pass how late it started.
  localparam int FIRST_WRITE_COUNT = 31 - GROUPS;  // read count at the first write of a pass in time

  fft_gapless : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   write_valid && write_first && read_active
                   |-> (read_count == READ_BITS'(FIRST_WRITE_COUNT)) || (read_count >= READ_BITS'(FIRST_WRITE_COUNT + 157)));

  // At 16 lanes group 1 writes each sub-block in the cycle after group 0, at the upper address. The check
  // runs on the core clock, so that a reset between the two writes, which stops this gated clock, ends it.
  for (genvar b = 0; b < 2; b++) begin : g_check
    group_pair : assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || !reset_seen)
                     (GROUPS > 1) && wen[b] && (men[b] == 4'hF) && !addr[b][7]
                     |=> !search_active || (wen[b] && (men[b] == 4'hF) && (addr[b] == {1'b1, $past(addr[b][6:0])})));
  end

endmodule
