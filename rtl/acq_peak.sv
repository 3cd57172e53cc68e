// Peak detector: magnitude estimate, sorted list of the eight strongest cells and the result set.
module acq_peak #(
  parameter int LANES = 8,
  parameter int OUT_BITS = 19,
  parameter int TAG_BITS = 18
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fft_valid,
  input  logic                       fft_first,
  input  logic                       fft_last,
  input  logic [6:0]                 fft_bin,
  input  logic signed [OUT_BITS-1:0] fft_re,
  input  logic signed [OUT_BITS-1:0] fft_im,
  input  logic [TAG_BITS-1:0]        fft_tag,
  input  logic                       peak_abort,
  input  logic                       search_epoch,
  output logic                       result_new,
  output logic [8*18-1:0]            result_mag,
  output logic [8*11-1:0]            result_offset,
  output logic [8*7-1:0]             result_bin,
  output logic [7:0]                 result_flip,
  output logic [7:0]                 result_valid
);

  // TAG FIELDS
  logic        tag_epoch;
  logic        tag_last_pass;
  logic        tag_flip;
  logic [3:0]  tag_lane;
  logic [10:0] tag_base;

  assign tag_epoch = fft_tag[17];
  assign tag_last_pass = fft_tag[16];
  assign tag_flip = fft_tag[15];
  assign tag_lane = fft_tag[14:11];
  assign tag_base = fft_tag[10:0];

  // ABSOLUTE VALUES
  logic                abs_valid;
  logic [OUT_BITS-1:0] abs_re;
  logic [OUT_BITS-1:0] abs_im;
  logic [6:0]          abs_bin;
  logic [10:0]         abs_offset;
  logic                abs_flip;
  logic                abs_epoch;
  logic                abs_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fft_valid) begin
      abs_re <= fft_re[OUT_BITS-1] ? -fft_re : fft_re;
      abs_im <= fft_im[OUT_BITS-1] ? -fft_im : fft_im;
      abs_bin <= fft_bin;
      abs_offset <= tag_base + 11'(tag_lane);
      abs_flip <= tag_flip;
      abs_epoch <= tag_epoch;
      abs_last <= fft_last & tag_last_pass & tag_flip & (tag_lane == 4'(LANES - 1));
    end
  end

  // MAGNITUDE ESTIMATE
  logic                candidate_valid;
  logic [17:0]         candidate_mag;
  logic [6:0]          candidate_bin;
  logic [10:0]         candidate_offset;
  logic                candidate_flip;
  logic                candidate_epoch;
  logic                candidate_last;
  logic [OUT_BITS-1:0] larger;
  logic [OUT_BITS-1:0] smaller;
  logic [OUT_BITS-1:0] magnitude;

  assign larger = (abs_re >= abs_im) ? abs_re : abs_im;
  assign smaller = (abs_re >= abs_im) ? abs_im : abs_re;
  assign magnitude = larger + (smaller >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= abs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (abs_valid) begin
      candidate_mag <= magnitude[17:0];
      candidate_bin <= abs_bin;
      candidate_offset <= abs_offset;
      candidate_flip <= abs_flip;
      candidate_epoch <= abs_epoch;
      candidate_last <= abs_last;
    end
  end

  // SORTED LIST
  logic [17:0] entry_mag [8];
  logic [10:0] entry_offset [8];
  logic [6:0]  entry_bin [8];
  logic [7:0]  entry_flip;
  logic [7:0]  entry_valid;
  logic        candidate_take;
  logic        search_end;
  logic [7:0]  keeps;                    // entry i stays above the candidate
  logic [7:0]  above;                    // entry i-1 stays above the candidate
  logic [17:0] next_mag [8];
  logic [10:0] next_offset [8];
  logic [6:0]  next_bin [8];
  logic [7:0]  next_flip;
  logic [7:0]  next_valid;

  // Frames still in the FFT at an abort carry the old epoch and are dropped here.
  assign candidate_take = candidate_valid & (candidate_epoch == search_epoch) & ~peak_abort;
  assign search_end = candidate_take & candidate_last;

  // Equal magnitudes keep the earlier cell above, so a candidate goes below every entry with M >= its own.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      keeps[i] = entry_valid[i] & (entry_mag[i] >= candidate_mag);
    end
    above = {keeps[6:0], 1'b1};
    for (int i = 0; i < 8; i++) begin
      if (keeps[i]) begin
        next_mag[i] = entry_mag[i];
        next_offset[i] = entry_offset[i];
        next_bin[i] = entry_bin[i];
        next_flip[i] = entry_flip[i];
        next_valid[i] = entry_valid[i];
      end else if (above[i]) begin
        next_mag[i] = candidate_mag;
        next_offset[i] = candidate_offset;
        next_bin[i] = candidate_bin;
        next_flip[i] = candidate_flip;
        next_valid[i] = 1'b1;
      end else begin
        next_mag[i] = entry_mag[(i + 7) % 8];
        next_offset[i] = entry_offset[(i + 7) % 8];
        next_bin[i] = entry_bin[(i + 7) % 8];
        next_flip[i] = entry_flip[(i + 7) % 8];
        next_valid[i] = entry_valid[(i + 7) % 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (peak_abort) begin
      entry_valid <= '0;
    end else if (search_end) begin
      entry_valid <= '0;
    end else if (candidate_take) begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take & ~search_end) begin
      for (int i = 0; i < 8; i++) begin
        entry_mag[i] <= next_mag[i];
        entry_offset[i] <= next_offset[i];
        entry_bin[i] <= next_bin[i];
      end
      entry_flip <= next_flip;
    end
  end

  // RESULT SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_mag <= '0;
      result_offset <= '0;
      result_bin <= '0;
      result_flip <= '0;
      result_valid <= '0;
    end else if (search_end) begin
      for (int i = 0; i < 8; i++) begin
        result_mag[i*18 +: 18] <= next_mag[i];
        result_offset[i*11 +: 11] <= next_offset[i];
        result_bin[i*7 +: 7] <= next_bin[i];
      end
      result_flip <= next_flip;
      result_valid <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_new <= 1'b0;
    end else begin
      result_new <= search_end;
    end
  end

  // CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  logic [3:0] insert_position;

  always_comb begin
    insert_position = '0;
    for (int i = 0; i < 8; i++) begin
      insert_position = insert_position + 4'(keeps[i]);
    end
  end

  magnitude_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    abs_valid |-> magnitude < (1 << 18));

  frame_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fft_first |-> fft_valid);

  // At 16 lanes the first candidate of a queued search comes in the cycle after the last one of the
  // search before, and starts a list of its own.
  list_handover : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(search_end) && candidate_take |-> (entry_valid == 8'h00) && (next_valid == 8'h01));

  // Checked on the next-state values, which the list and the result set load at the same edge. A check one
  // edge later would see a core reset that stops this gated clock in between.
  candidate_inserted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    candidate_take && !keeps[7]
    |-> next_valid[insert_position[2:0]]
        && next_mag[insert_position[2:0]] == candidate_mag
        && next_offset[insert_position[2:0]] == candidate_offset
        && next_bin[insert_position[2:0]] == candidate_bin
        && next_flip[insert_position[2:0]] == candidate_flip);

endmodule
