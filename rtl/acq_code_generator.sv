// C/A code generator with code NCO, eight code samples a cycle into a window.
module acq_code_generator #(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst_n,

  // seek: start state at chip 0, then step to the start chip
  input  logic              load,
  input  logic [9:0]        load_g2,
  input  logic [31:0]       load_phase,
  input  logic [9:0]        load_chips,

  // code NCO multiples: W, 3W, 5W and 7W
  input  logic [31:0]       nco,
  input  logic [33:0]       nco_3,
  input  logic [34:0]       nco_5,
  input  logic [34:0]       nco_7,

  input  logic              run,
  output logic              stepping,
  output logic [WINDOW-1:0] window
);

  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [31:0] phase;
  logic [9:0]  steps_left;

  // NCO
  // Sample j of this cycle meets chip (current chip + offset[j]).
  logic [35:0] multiple [1:8];
  logic [35:0] phase_sum [1:8];
  logic [3:0]  offset [0:8];

  assign multiple[1] = 36'(nco);
  assign multiple[2] = 36'({nco, 1'b0});
  assign multiple[3] = 36'(nco_3);
  assign multiple[4] = 36'({nco, 2'b00});
  assign multiple[5] = 36'(nco_5);
  assign multiple[6] = 36'({nco_3, 1'b0});
  assign multiple[7] = 36'(nco_7);
  assign multiple[8] = 36'({nco, 3'b000});

  assign offset[0] = 4'd0;
  for (genvar j = 1; j <= 8; j++) begin : g_phase
    assign phase_sum[j] = 36'(phase) + multiple[j];
    assign offset[j] = phase_sum[j][35:32];
  end

  // LFSR ADVANCE
  // G1 is 1 + x^3 + x^10 and G2 is 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, output in bit 9. The G2
  // register holds the PRN's delayed G2 sequence, so its output needs no phase selector.
  logic [9:0] g1_ahead [16];
  logic [9:0] g2_ahead [16];
  logic [3:0] advance;

  assign g1_ahead[0] = g1;
  assign g2_ahead[0] = g2;
  for (genvar a = 1; a <= 8; a++) begin : g_ahead
    assign g1_ahead[a] = {g1_ahead[a-1][8:0], g1_ahead[a-1][2] ^ g1_ahead[a-1][9]};
    assign g2_ahead[a] = {g2_ahead[a-1][8:0], g2_ahead[a-1][1] ^ g2_ahead[a-1][2] ^ g2_ahead[a-1][5]
                          ^ g2_ahead[a-1][7] ^ g2_ahead[a-1][8] ^ g2_ahead[a-1][9]};
  end

  // the advance never exceeds 8
  for (genvar a = 9; a < 16; a++) begin : g_unused
    assign g1_ahead[a] = g1_ahead[8];
    assign g2_ahead[a] = g2_ahead[8];
  end

  assign stepping = (steps_left != 10'd0);
  assign advance = stepping ? ((steps_left > 10'd8) ? 4'd8 : steps_left[3:0]) : offset[8];

  // CODE SAMPLES
  // Chip (current + i) is bit 9 - i of G1 xor G2, for i up to 9, and sample j never runs more than j
  // chips ahead.
  logic [9:0]  chips;
  logic [15:0] chip_ahead;
  logic [7:0]  fresh;

  assign chips = g1 ^ g2;
  assign chip_ahead = {6'd0, chips[0], chips[1], chips[2], chips[3], chips[4], chips[5], chips[6], chips[7],
                       chips[8], chips[9]};
  for (genvar j = 0; j < 8; j++) begin : g_sample
    assign fresh[7-j] = chip_ahead[offset[j]];
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '1;
      g2 <= '1;
      phase <= '0;
      steps_left <= '0;
    end else if (load) begin
      g1 <= '1;
      g2 <= load_g2;
      phase <= load_phase;
      steps_left <= load_chips;
    end else if (stepping) begin
      g1 <= g1_ahead[advance];
      g2 <= g2_ahead[advance];
      steps_left <= steps_left - 10'(advance);
    end else if (run) begin
      g1 <= g1_ahead[advance];
      g2 <= g2_ahead[advance];
      phase <= phase_sum[8][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (run & ~stepping & ~load) begin
      window <= {window[WINDOW-9:0], fresh};
    end
  end

endmodule
