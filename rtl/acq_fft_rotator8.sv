// Twiddle multiplier of the last radix-2^2 pair, where W8 takes constant factors only.
module acq_fft_rotator8 #(
  parameter int BITS = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [6:0]             position,
  input  logic                   active,
  input  logic signed [BITS-1:0] in_re,
  input  logic signed [BITS-1:0] in_im,
  output logic                   first_next,
  output logic signed [BITS-1:0] out_re,
  output logic signed [BITS-1:0] out_im
);

  // Both components of W8^1 and W8^3 are +/-724, the ROM value of cos(pi/4) at 2^10.
  localparam logic signed [10:0] FACTOR = 11'sd724;
  localparam int SHIFT = 10;
  localparam int PRODUCT_BITS = BITS + 12;
  localparam logic signed [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(1) <<< (SHIFT - 1);

  logic                           diagonal;
  logic                           late;
  logic signed [BITS-1:0]         data_re;
  logic signed [BITS-1:0]         data_im;
  logic signed [BITS:0]           data_sum;
  logic signed [BITS:0]           data_difference;
  logic [1:0]                     mode_inputs;
  logic signed [PRODUCT_BITS-1:0] scaled_re;
  logic signed [PRODUCT_BITS-1:0] scaled_im;
  logic signed [PRODUCT_BITS-1:0] product_sum;
  logic signed [PRODUCT_BITS-1:0] product_difference;
  logic [1:0]                     mode_products;
  logic signed [PRODUCT_BITS-1:0] term_re;
  logic signed [PRODUCT_BITS-1:0] term_im;
  logic signed [PRODUCT_BITS-1:0] total_re;
  logic signed [PRODUCT_BITS-1:0] total_im;
  logic [1:0]                     first_delay;

  // EXPONENT
  // Position p = 4 k7 + 2 k8 + n9 takes W8^(n9 (k7 + 2 k8)): 1, -j, W8^1 or W8^3.
  assign diagonal = position[0] && position[2];
  assign late = position[0] && position[1];

  // MULTIPLIER INPUTS
  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    data_sum <= in_re + in_im;
    data_difference <= in_im - in_re;
    mode_inputs <= {diagonal, late};
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    scaled_re <= PRODUCT_BITS'(data_re) <<< SHIFT;
    scaled_im <= PRODUCT_BITS'(data_im) <<< SHIFT;
    product_sum <= PRODUCT_BITS'(data_sum * FACTOR);
    product_difference <= PRODUCT_BITS'(data_difference * FACTOR);
    mode_products <= mode_inputs;
  end

  // SUMS AND ROUNDING
  // The real part is a sum of terms, the imaginary part a sum or the term subtracted from HALF.
  always_comb begin
    case (mode_products)
      2'b00:   {term_re, term_im} = {scaled_re, scaled_im};
      2'b01:   {term_re, term_im} = {scaled_im, scaled_re};
      2'b10:   {term_re, term_im} = {product_sum, product_difference};
      default: {term_re, term_im} = {product_difference, product_sum};
    endcase
  end

  assign total_re = term_re + HALF;
  assign total_im = mode_products[0] ? HALF - term_im : term_im + HALF;

  always_ff @(posedge clk) begin
    out_re <= BITS'(total_re >>> SHIFT);
    out_im <= BITS'(total_im >>> SHIFT);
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
