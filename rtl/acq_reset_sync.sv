// Reset synchronizer: asynchronous assertion, release after two clock edges.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan needs the reset pin straight at every flop, so test mode bypasses both stages. The bypass is a
  // kit mux cell so that synthesis cannot build it of gates that might glitch on the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
