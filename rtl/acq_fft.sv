// 128-point radix-2^2 single-path delay feedback FFT over the sub-block sums of one lane.
module acq_fft #(
  parameter int TAG_BITS = 6,
  parameter bit BANKED = 1'b0,       // banked delay lines in stages 1 to 3 (acq_fft_line)
  localparam int OUT_BITS = 19
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_negate,
  input  logic signed [11:0]         in_re,
  input  logic signed [11:0]         in_im,
  input  logic [TAG_BITS-1:0]        in_tag,
  output logic                       out_valid,
  output logic                       out_first,
  output logic                       out_last,
  output logic [6:0]                 out_bin,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im,
  output logic [TAG_BITS-1:0]        out_tag
);

  localparam logic signed [11:0] LIMIT = 12'sd768;  // largest input component

  logic [6:0]  input_count;
  logic        input_active;
  logic [6:0]  input_position;
  logic signed [10:0] point_re;
  logic signed [10:0] point_im;

  logic [6:0]  position [2:10];
  logic [6:0]  next_position [2:10];
  logic        active [2:10];
  logic        first_next [1:10];

  logic signed [11:0] stage1_re, stage1_im;
  logic signed [12:0] stage2_re, stage2_im;
  logic signed [13:0] rotate1_re, rotate1_im;
  logic signed [14:0] stage3_re, stage3_im;
  logic signed [15:0] stage4_re, stage4_im;
  logic signed [15:0] rotate2_re, rotate2_im;
  logic signed [16:0] stage5_re, stage5_im;
  logic signed [17:0] stage6_re, stage6_im;
  logic signed [17:0] rotate3_re, rotate3_im;

  logic [TAG_BITS-1:0] tag_slot [2];
  logic                write_slot;
  logic                read_slot;
  logic [6:0]          out_count;

  // Banks of the delay lines of stages 1 to 3 (64, 32 and 16 words); the shorter lines stay
  // shift registers.
  localparam int BANKS1 = BANKED ? 8 : 1;
  localparam int BANKS2 = BANKED ? 8 : 1;
  localparam int BANKS3 = BANKED ? 4 : 1;

  // INPUT POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= 7'd0;
      input_active <= 1'b0;
    end else if (in_first) begin
      input_count <= 7'd1;
      input_active <= 1'b1;
    end else if (input_active) begin
      input_count <= input_count + 7'd1;
      input_active <= input_count != 7'd127;
    end
  end

  assign input_position = in_first ? 7'd0 : input_count;

  // NEGATION
  // Inputs lie within +/-768, so 11 bits hold every point and its negation.
  assign point_re = in_negate ? -in_re[10:0] : in_re[10:0];
  assign point_im = in_negate ? -in_im[10:0] : in_im[10:0];

  // PIPELINE
  acq_fft_butterfly #(.DELAY_LOG2(6), .IN_BITS(11), .BANKS(BANKS1)) u_stage1 (
    .clk, .rst_n, .scan_en, .position(input_position), .in_re(point_re), .in_im(point_im),
    .first_next(first_next[1]), .out_re(stage1_re), .out_im(stage1_im)
  );
  acq_fft_counter u_count2 (
    .clk, .rst_n, .first_next(first_next[1]),
    .position(position[2]), .next_position(next_position[2]), .active(active[2])
  );

  acq_fft_butterfly #(.DELAY_LOG2(5), .IN_BITS(12), .ROTATE(1'b1), .BANKS(BANKS2)) u_stage2 (
    .clk, .rst_n, .scan_en, .position(position[2]), .in_re(stage1_re), .in_im(stage1_im),
    .first_next(first_next[2]), .out_re(stage2_re), .out_im(stage2_im)
  );
  acq_fft_counter u_count3 (
    .clk, .rst_n, .first_next(first_next[2]),
    .position(position[3]), .next_position(next_position[3]), .active(active[3])
  );

  acq_fft_rotator #(.SIZE_LOG2(7), .IN_BITS(13), .OUT_BITS(14)) u_rotate1 (
    .clk, .rst_n, .position(position[3]), .next_position(next_position[3]), .active(active[3]),
    .in_re(stage2_re), .in_im(stage2_im),
    .first_next(first_next[3]), .out_re(rotate1_re), .out_im(rotate1_im)
  );
  acq_fft_counter u_count4 (
    .clk, .rst_n, .first_next(first_next[3]),
    .position(position[4]), .next_position(next_position[4]), .active(active[4])
  );

  acq_fft_butterfly #(.DELAY_LOG2(4), .IN_BITS(14), .BANKS(BANKS3)) u_stage3 (
    .clk, .rst_n, .scan_en, .position(position[4]), .in_re(rotate1_re), .in_im(rotate1_im),
    .first_next(first_next[4]), .out_re(stage3_re), .out_im(stage3_im)
  );
  acq_fft_counter u_count5 (
    .clk, .rst_n, .first_next(first_next[4]),
    .position(position[5]), .next_position(next_position[5]), .active(active[5])
  );

  acq_fft_butterfly #(.DELAY_LOG2(3), .IN_BITS(15), .ROTATE(1'b1)) u_stage4 (
    .clk, .rst_n, .scan_en, .position(position[5]), .in_re(stage3_re), .in_im(stage3_im),
    .first_next(first_next[5]), .out_re(stage4_re), .out_im(stage4_im)
  );
  acq_fft_counter u_count6 (
    .clk, .rst_n, .first_next(first_next[5]),
    .position(position[6]), .next_position(next_position[6]), .active(active[6])
  );

  acq_fft_rotator #(.SIZE_LOG2(5), .IN_BITS(16), .OUT_BITS(16)) u_rotate2 (
    .clk, .rst_n, .position(position[6]), .next_position(next_position[6]), .active(active[6]),
    .in_re(stage4_re), .in_im(stage4_im),
    .first_next(first_next[6]), .out_re(rotate2_re), .out_im(rotate2_im)
  );
  acq_fft_counter u_count7 (
    .clk, .rst_n, .first_next(first_next[6]),
    .position(position[7]), .next_position(next_position[7]), .active(active[7])
  );

  acq_fft_butterfly #(.DELAY_LOG2(2), .IN_BITS(16)) u_stage5 (
    .clk, .rst_n, .scan_en, .position(position[7]), .in_re(rotate2_re), .in_im(rotate2_im),
    .first_next(first_next[7]), .out_re(stage5_re), .out_im(stage5_im)
  );
  acq_fft_counter u_count8 (
    .clk, .rst_n, .first_next(first_next[7]),
    .position(position[8]), .next_position(next_position[8]), .active(active[8])
  );

  acq_fft_butterfly #(.DELAY_LOG2(1), .IN_BITS(17), .ROTATE(1'b1)) u_stage6 (
    .clk, .rst_n, .scan_en, .position(position[8]), .in_re(stage5_re), .in_im(stage5_im),
    .first_next(first_next[8]), .out_re(stage6_re), .out_im(stage6_im)
  );
  acq_fft_counter u_count9 (
    .clk, .rst_n, .first_next(first_next[8]),
    .position(position[9]), .next_position(next_position[9]), .active(active[9])
  );

  acq_fft_rotator8 #(.BITS(18)) u_rotate3 (
    .clk, .rst_n, .position(position[9]), .active(active[9]), .in_re(stage6_re), .in_im(stage6_im),
    .first_next(first_next[9]), .out_re(rotate3_re), .out_im(rotate3_im)
  );
  acq_fft_counter u_count10 (
    .clk, .rst_n, .first_next(first_next[9]),
    .position(position[10]), .next_position(next_position[10]), .active(active[10])
  );

  acq_fft_butterfly #(.DELAY_LOG2(0), .IN_BITS(18)) u_stage7 (
    .clk, .rst_n, .scan_en, .position(position[10]), .in_re(rotate3_re), .in_im(rotate3_im),
    .first_next(first_next[10]), .out_re(out_re), .out_im(out_im)
  );

  // OUTPUT CONTROL
  // Outputs leave in bit-reversed order, so the bin is the output position with its bits reversed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 7'd0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_first <= first_next[10];
      if (first_next[10]) begin
        out_count <= 7'd0;
        out_valid <= 1'b1;
        out_last <= 1'b0;
      end else if (out_valid) begin
        out_count <= out_count + 7'd1;
        out_valid <= out_count != 7'd127;
        out_last <= out_count == 7'd126;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      out_bin[i] = out_count[6 - i];
    end
  end

  // FRAME TAGS
  // The latency is between one and two frames, so two slots hold every tag in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_slot[0] <= '0;
      tag_slot[1] <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      out_tag <= '0;
    end else begin
      if (in_first) begin
        tag_slot[write_slot] <= in_tag;
        write_slot <= !write_slot;
      end
      if (first_next[10]) begin
        out_tag <= tag_slot[read_slot];
        read_slot <= !read_slot;
      end
    end
  end

  // INPUT CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  frame_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(in_first && input_active))
    else $error("acq_fft: in_first came before the previous frame had 128 points");

  frame_points : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      in_valid == (in_first || input_active))
    else $error("acq_fft: in_valid must be high on exactly the 128 points that start at in_first");

  point_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !in_valid || (in_re >= -LIMIT && in_re <= LIMIT && in_im >= -LIMIT && in_im <= LIMIT))
    else $error("acq_fft: input point outside +/-768");

endmodule
