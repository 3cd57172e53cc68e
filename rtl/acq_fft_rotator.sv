// Twiddle multiplier of the FFT, a three-multiplier complex product from a logic ROM.
module acq_fft_rotator #(
  parameter int SIZE_LOG2 = 7,       // the sub-transform that follows has 2^SIZE_LOG2 points
  parameter int IN_BITS = 13,
  parameter int OUT_BITS = 14
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [6:0]                 position,
  input  logic [6:0]                 next_position,
  input  logic                       active,
  input  logic signed [IN_BITS-1:0]  in_re,
  input  logic signed [IN_BITS-1:0]  in_im,
  output logic                       first_next,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im
);

  localparam int TWIDDLE_BITS = 12;
  localparam int SHIFT = 10;         // 2^10 is one
  localparam int PRODUCT_BITS = IN_BITS + TWIDDLE_BITS + 1;
  localparam logic signed [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(1) <<< (SHIFT - 1);

  logic [SIZE_LOG2-3:0]             index;
  logic [1:0]                       group;
  logic [6:0]                       exponent;
  logic signed [TWIDDLE_BITS-1:0]   cosine;
  logic signed [TWIDDLE_BITS-1:0]   sine;
  logic signed [TWIDDLE_BITS-1:0]   twiddle_re;
  logic signed [TWIDDLE_BITS-1:0]   twiddle_im;

  logic signed [IN_BITS-1:0]        data_re;
  logic signed [IN_BITS-1:0]        data_im;
  logic signed [IN_BITS:0]          data_sum;
  logic signed [TWIDDLE_BITS-1:0]   factor_re;
  logic signed [TWIDDLE_BITS-1:0]   factor_sum;
  logic signed [TWIDDLE_BITS-1:0]   factor_difference;
  logic signed [PRODUCT_BITS-1:0]   product_common;
  logic signed [PRODUCT_BITS-1:0]   product_re;
  logic signed [PRODUCT_BITS-1:0]   product_im;
  logic signed [PRODUCT_BITS-1:0]   total_re;
  logic signed [PRODUCT_BITS-1:0]   total_im;
  logic [1:0]                       first_delay;

  // EXPONENT
  // Position p = 2^(SIZE_LOG2-1) k1 + 2^(SIZE_LOG2-2) k2 + n takes W^(n (k1 + 2 k2)) of the sub-transform.
  // The exponent is registered from the next position to keep the product out of the ROM path.
  assign index = next_position[SIZE_LOG2-3:0];
  assign group = {next_position[SIZE_LOG2-2], next_position[SIZE_LOG2-1]};

  always_ff @(posedge clk) begin
    exponent <= 7'((index * group) << (7 - SIZE_LOG2));
  end

  // TWIDDLE ROM
  // First quadrant of W128^r = cos - j sin, rounded to the nearest integer at 2^10; the others by symmetry.
  always_comb begin
    case (exponent[4:0])
      5'd0 : {cosine, sine} = {12'sd1024, 12'sd0};
      5'd1 : {cosine, sine} = {12'sd1023, 12'sd50};
      5'd2 : {cosine, sine} = {12'sd1019, 12'sd100};
      5'd3 : {cosine, sine} = {12'sd1013, 12'sd150};
      5'd4 : {cosine, sine} = {12'sd1004, 12'sd200};
      5'd5 : {cosine, sine} = {12'sd993,  12'sd249};
      5'd6 : {cosine, sine} = {12'sd980,  12'sd297};
      5'd7 : {cosine, sine} = {12'sd964,  12'sd345};
      5'd8 : {cosine, sine} = {12'sd946,  12'sd392};
      5'd9 : {cosine, sine} = {12'sd926,  12'sd438};
      5'd10: {cosine, sine} = {12'sd903,  12'sd483};
      5'd11: {cosine, sine} = {12'sd878,  12'sd526};
      5'd12: {cosine, sine} = {12'sd851,  12'sd569};
      5'd13: {cosine, sine} = {12'sd822,  12'sd610};
      5'd14: {cosine, sine} = {12'sd792,  12'sd650};
      5'd15: {cosine, sine} = {12'sd759,  12'sd688};
      5'd16: {cosine, sine} = {12'sd724,  12'sd724};
      5'd17: {cosine, sine} = {12'sd688,  12'sd759};
      5'd18: {cosine, sine} = {12'sd650,  12'sd792};
      5'd19: {cosine, sine} = {12'sd610,  12'sd822};
      5'd20: {cosine, sine} = {12'sd569,  12'sd851};
      5'd21: {cosine, sine} = {12'sd526,  12'sd878};
      5'd22: {cosine, sine} = {12'sd483,  12'sd903};
      5'd23: {cosine, sine} = {12'sd438,  12'sd926};
      5'd24: {cosine, sine} = {12'sd392,  12'sd946};
      5'd25: {cosine, sine} = {12'sd345,  12'sd964};
      5'd26: {cosine, sine} = {12'sd297,  12'sd980};
      5'd27: {cosine, sine} = {12'sd249,  12'sd993};
      5'd28: {cosine, sine} = {12'sd200,  12'sd1004};
      5'd29: {cosine, sine} = {12'sd150,  12'sd1013};
      5'd30: {cosine, sine} = {12'sd100,  12'sd1019};
      default: {cosine, sine} = {12'sd50,   12'sd1023};
    endcase
  end

  always_comb begin
    case (exponent[6:5])
      2'd0:    {twiddle_re, twiddle_im} = {cosine, -sine};
      2'd1:    {twiddle_re, twiddle_im} = {-sine, -cosine};
      2'd2:    {twiddle_re, twiddle_im} = {-cosine, sine};
      default: {twiddle_re, twiddle_im} = {sine, cosine};
    endcase
  end

  // MULTIPLIER INPUTS
  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    data_sum <= in_re + in_im;
    factor_re <= twiddle_re;
    factor_sum <= twiddle_re + twiddle_im;
    factor_difference <= twiddle_im - twiddle_re;
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_common <= PRODUCT_BITS'(factor_re * data_sum);
    product_re <= PRODUCT_BITS'(data_im * factor_sum);
    product_im <= PRODUCT_BITS'(data_re * factor_difference);
  end

  // SUMS AND ROUNDING
  assign total_re = product_common - product_re + HALF;
  assign total_im = product_common + product_im + HALF;

  always_ff @(posedge clk) begin
    out_re <= OUT_BITS'(total_re >>> SHIFT);
    out_im <= OUT_BITS'(total_im >>> SHIFT);
  end

  // FRAME START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= 2'b00;
    end else begin
      first_delay <= {first_delay[0], active && position == 7'd0};
    end
  end

  assign first_next = first_delay[1];

endmodule
