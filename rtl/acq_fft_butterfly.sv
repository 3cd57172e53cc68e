// Radix-2 single-path delay feedback butterfly of the FFT.
module acq_fft_butterfly #(
  parameter int DELAY_LOG2 = 6,
  parameter int IN_BITS = 11,
  parameter bit ROTATE = 1'b0,       // second stage of a radix-2^2 pair
  parameter int BANKS = 1            // 1: the line is a shift register; else acq_fft_line's banks
) (
  input  logic                       clk,
  input  logic                       rst_n,     // the banked line's phase; unused with BANKS = 1
  input  logic                       scan_en,   // the banked line's gates; unused with BANKS = 1
  input  logic [6:0]                 position,
  input  logic signed [IN_BITS-1:0]  in_re,
  input  logic signed [IN_BITS-1:0]  in_im,
  output logic                       first_next,
  output logic signed [IN_BITS:0]    out_re,
  output logic signed [IN_BITS:0]    out_im
);

  localparam int DELAY = 1 << DELAY_LOG2;
  localparam int SUM_BITS = IN_BITS + 1;

  logic combine;
  logic turn;
  logic signed [SUM_BITS-1:0] line_re [DELAY];
  logic signed [SUM_BITS-1:0] line_im [DELAY];
  logic signed [SUM_BITS-1:0] held_re;
  logic signed [SUM_BITS-1:0] held_im;
  logic signed [IN_BITS-1:0]  operand_re;
  logic signed [IN_BITS-1:0]  operand_im;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic signed [SUM_BITS-1:0] difference_re;
  logic signed [SUM_BITS-1:0] difference_im;
  logic signed [SUM_BITS-1:0] plus_im;
  logic signed [SUM_BITS-1:0] minus_im;
  logic signed [SUM_BITS-1:0] result_re;
  logic signed [SUM_BITS-1:0] result_im;

  // PHASE
  assign combine = position[DELAY_LOG2];
  assign first_next = position == 7'(DELAY);

  // The last quarter of every 4 x DELAY block is multiplied by -j before the butterfly.
  if (ROTATE) begin : g_turn
    assign turn = position[DELAY_LOG2 + 1] && position[DELAY_LOG2];
  end else begin : g_straight
    assign turn = 1'b0;
  end

  // BUTTERFLY
  assign operand_re = turn ? in_im : in_re;
  assign operand_im = turn ? in_re : in_im;
  assign sum_re = held_re + operand_re;
  assign difference_re = held_re - operand_re;
  assign plus_im = held_im + operand_im;
  assign minus_im = held_im - operand_im;
  assign sum_im = turn ? minus_im : plus_im;
  assign difference_im = turn ? plus_im : minus_im;

  assign result_re = combine ? sum_re : held_re;
  assign result_im = combine ? sum_im : held_im;

  // DELAY LINE
  // The line delays each word by DELAY cycles of clk, as a shift register or in banks.
  if (BANKS == 1) begin : g_shift
    assign held_re = line_re[DELAY-1];
    assign held_im = line_im[DELAY-1];

    always_ff @(posedge clk) begin
      line_re[0] <= combine ? difference_re : SUM_BITS'(in_re);
      line_im[0] <= combine ? difference_im : SUM_BITS'(in_im);
      for (int i = 1; i < DELAY; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end
  end else begin : g_banked
    acq_fft_line #(.WIDTH(2 * SUM_BITS), .DEPTH(DELAY), .BANKS(BANKS)) u_line (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_word  ({combine ? difference_re : SUM_BITS'(in_re), combine ? difference_im : SUM_BITS'(in_im)}),
      .out_word ({held_re, held_im})
    );
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

endmodule
