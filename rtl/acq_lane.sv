// One matched-filter lane: eight code products a cycle summed over a sub-block.
module acq_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        samples,
  input  logic [7:0]         code,
  input  logic               product_valid,
  input  logic               sum_valid,
  input  logic               sum_restart,
  output logic signed [11:0] sum_i,
  output logic signed [11:0] sum_q
);

  // PRODUCTS
  // A sample is sign and magnitude, and a code chip of 1 counts as -1, so the chip flips the sign.
  logic signed [5:0] cycle_i;
  logic signed [5:0] cycle_q;

  always_comb begin
    cycle_i = '0;
    cycle_q = '0;
    for (int j = 0; j < 8; j++) begin
      cycle_i += (samples[4*j+3] ^ code[j]) ? (samples[4*j+2] ? -6'sd3 : -6'sd1) : (samples[4*j+2] ? 6'sd3 : 6'sd1);
      cycle_q += (samples[4*j+1] ^ code[j]) ? (samples[4*j] ? -6'sd3 : -6'sd1) : (samples[4*j] ? 6'sd3 : 6'sd1);
    end
  end

  logic signed [5:0] product_i;
  logic signed [5:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else if (product_valid) begin
      product_i <= cycle_i;
      product_q <= cycle_q;
    end
  end

  // SUB-BLOCK SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (sum_valid) begin
      sum_i <= (sum_restart ? 12'sd0 : sum_i) + 12'(product_i);
      sum_q <= (sum_restart ? 12'sd0 : sum_q) + 12'(product_q);
    end
  end

endmodule
