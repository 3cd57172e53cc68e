// Point position of the frame that is entering one FFT stage.
module acq_fft_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       first_next,   // the stage sees point 0 in the next cycle
  output logic [6:0] position,
  output logic [6:0] next_position,
  output logic       active
);

  always_comb begin
    if (first_next) begin
      next_position = 7'd0;
    end else if (active) begin
      next_position = position + 7'd1;
    end else begin
      next_position = position;
    end
  end

  // Position rests at 0 between frames, so every butterfly stays in its delay phase and drains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
      active <= 1'b0;
    end else begin
      position <= next_position;
      active <= first_next || (active && position != 7'd127);
    end
  end

endmodule
