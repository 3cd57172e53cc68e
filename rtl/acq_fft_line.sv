// Banked delay line of the FFT: a delay of DEPTH words, split into BANKS banks of DEPTH / BANKS
// words, each behind a clock gate of its own.
//
// A phase counter runs modulo BANKS and advances at every edge of clk, as the shift register of
// a plain line shifts at every edge. Bank j shifts only at the edges that end a cycle of phase
// j, so each bank is clocked once in BANKS cycles. In a cycle of phase j the line's output is the
// last word of bank j, read before that bank shifts. A word written in cycle t enters bank
// (t mod BANKS), shifts DEPTH / BANKS - 1 more times and leaves in cycle t + DEPTH, as in the
// shift register, whatever the phase was at the start.
//
// The enable of bank j's gate comes from a register of its own, beside the gate, decoded from
// the next phase. In shift (scan_en high) every gate passes every edge.
module acq_fft_line #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 64,
  parameter int BANKS = 8,
  localparam int LENGTH = DEPTH / BANKS,
  localparam int PHASE_BITS = $clog2(BANKS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] out_word
);

  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] next_phase;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_clk;
  logic [WIDTH-1:0]      bank_last [BANKS];

  // PHASE
  // The phase is t mod BANKS at cycle t; its start after a reset does not change the delay.
  assign next_phase = (phase == PHASE_BITS'(BANKS - 1)) ? '0 : phase + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      bank_enable <= BANKS'(1);
    end else begin
      phase <= next_phase;
      for (int j = 0; j < BANKS; j++) begin
        bank_enable[j] <= next_phase == PHASE_BITS'(j);
      end
    end
  end

  // BANKS
  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic [WIDTH-1:0] word [LENGTH];

    acq_clock_gate u_gate (
      .clk     (clk),
      .enable  (bank_enable[j]),
      .scan_en (scan_en),
      .gclk    (bank_clk[j])
    );

    always_ff @(posedge bank_clk[j]) begin
      word[0] <= in_word;
      for (int i = 1; i < LENGTH; i++) begin
        word[i] <= word[i-1];
      end
    end

    assign bank_last[j] = word[LENGTH-1];
  end

  // OUTPUT
  assign out_word = bank_last[phase];

  // CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  initial begin
    if (BANKS < 2 || DEPTH % BANKS != 0) begin
      $error("acq_fft_line: BANKS must be at least 2 and divide DEPTH");
    end
  end

  one_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot(bank_enable))
    else $error("acq_fft_line: exactly one bank must be enabled in each cycle");

  phase_enable : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      bank_enable[phase])
    else $error("acq_fft_line: the enabled bank must be the bank of the phase");

endmodule
