// Two C/A code generators that alternate by pass, with the seek of each pass's start phase.
module acq_code #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // sequencer
  input  logic               search_active,
  input  logic               stream_active,
  input  logic [11:0]        pass_cycle,
  input  logic               seek_start,
  input  logic [5:0]         seek_prn,
  input  logic [11:0]        seek_offset,   // lane 0 delay, not wrapped at 2048
  input  logic [31:0]        seek_nco,

  // code of lane k in bits [8k+7:8k], bit j for sample j of the cycle, 1 for chip value 1
  output logic [8*LANES-1:0] lane_code
);

  localparam int GROUPS = LANES / 8;

  // Lane k of group g takes code index 7 - j + 2k + 8g of the window for sample j, because group g runs
  // g cycles behind group 0. The window is filled for FILL cycles before its pass starts.
  localparam int FILL = (7 + 2 * (LANES - 1) + 8 * (GROUPS - 1)) / 8 + 1;
  localparam int WINDOW = 8 * FILL;
  localparam logic [11:0] RUN_FROM = 12'(4095 - FILL);
  localparam logic [11:0] LAST_CYCLE = 12'd4095;

  // The first window sample of a pass is 8 (FILL - 1) samples before lane 0's sample 0.
  localparam logic [14:0] LEAD = 15'(8 * (FILL - 1));

  // G2 START STATE
  // First ten chips of each PRN in octal, chip 0 first, from IS-GPS-200, section 3.3.2.3, table 3-Ia.
  // G1 starts as all ones, so the inverted chips are the first ten outputs of the delayed G2 sequence.
  function automatic logic [9:0] first_chips(input logic [5:0] prn);
    case (prn)
      6'd1:    first_chips = 10'o1440;
      6'd2:    first_chips = 10'o1620;
      6'd3:    first_chips = 10'o1710;
      6'd4:    first_chips = 10'o1744;
      6'd5:    first_chips = 10'o1133;
      6'd6:    first_chips = 10'o1455;
      6'd7:    first_chips = 10'o1131;
      6'd8:    first_chips = 10'o1454;
      6'd9:    first_chips = 10'o1626;
      6'd10:   first_chips = 10'o1504;
      6'd11:   first_chips = 10'o1642;
      6'd12:   first_chips = 10'o1750;
      6'd13:   first_chips = 10'o1764;
      6'd14:   first_chips = 10'o1772;
      6'd15:   first_chips = 10'o1775;
      6'd16:   first_chips = 10'o1776;
      6'd17:   first_chips = 10'o1156;
      6'd18:   first_chips = 10'o1467;
      6'd19:   first_chips = 10'o1633;
      6'd20:   first_chips = 10'o1715;
      6'd21:   first_chips = 10'o1746;
      6'd22:   first_chips = 10'o1763;
      6'd23:   first_chips = 10'o1063;
      6'd24:   first_chips = 10'o1706;
      6'd25:   first_chips = 10'o1743;
      6'd26:   first_chips = 10'o1761;
      6'd27:   first_chips = 10'o1770;
      6'd28:   first_chips = 10'o1774;
      6'd29:   first_chips = 10'o1127;
      6'd30:   first_chips = 10'o1453;
      6'd31:   first_chips = 10'o1625;
      default: first_chips = 10'o1712;
    endcase
  endfunction

  // BANK REGISTERS
  logic        current;                   // bank of group 0 in this cycle
  logic        lagging;                   // bank of group 1
  logic [1:0]  armed;
  logic [1:0]  running;
  logic [31:0] bank_nco [2];
  logic [33:0] bank_nco_3 [2];
  logic [34:0] bank_nco_5 [2];
  logic [34:0] bank_nco_7 [2];
  logic [9:0]  bank_g2 [2];

  // SEEK ENGINE
  // Steps 0 to 2 form 3W, 5W and 7W, steps 3 to 17 multiply the start sample by W, and step 18 loads the
  // generator.
  logic        busy;
  logic        target;
  logic [4:0]  step;
  logic [14:0] start_sample;
  logic signed [46:0] product;
  logic signed [46:0] engine_sum;
  logic signed [46:0] nco_wide;
  logic        multiply_bit;

  assign nco_wide = 47'(seek_nco);
  assign multiply_bit = start_sample[14];

  always_comb begin
    case (step)
      5'd0:    engine_sum = nco_wide + (nco_wide <<< 1);
      5'd1:    engine_sum = nco_wide + (nco_wide <<< 2);
      5'd2:    engine_sum = (nco_wide <<< 3) - nco_wide;
      5'd3:    engine_sum = multiply_bit ? -nco_wide : 47'sd0;
      default: engine_sum = (product <<< 1) + (multiply_bit ? nco_wide : 47'sd0);
    endcase
  end

  // The integer part of the product is at least -8,198, so a bias of 9 x 1023 makes it positive. The
  // fold uses 1024 = 1 mod 1023.
  logic [13:0] chip_biased;
  logic [10:0] chip_folded;
  logic [9:0]  start_chip;

  assign chip_biased = 14'(product[46:32] + 15'sd9207);
  assign chip_folded = 11'(chip_biased[13:10]) + 11'(chip_biased[9:0]);
  assign start_chip = (chip_folded >= 11'd1023) ? 10'(chip_folded - 11'd1023) : chip_folded[9:0];

  logic load;

  assign load = busy & (step == 5'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      target <= 1'b0;
      step <= '0;
      start_sample <= '0;
      product <= '0;
    end else if (!search_active) begin
      busy <= 1'b0;
    end else if (seek_start) begin
      busy <= 1'b1;
      target <= ~current;
      step <= '0;
      start_sample <= -(15'({seek_offset, 1'b0}) + LEAD);
    end else if (busy) begin
      step <= step + 5'd1;
      if ((step >= 5'd3) & (step <= 5'd17)) begin
        product <= engine_sum;
        start_sample <= start_sample << 1;
      end
      if (step == 5'd18) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_nco[b] <= '0;
        bank_nco_3[b] <= '0;
        bank_nco_5[b] <= '0;
        bank_nco_7[b] <= '0;
        bank_g2[b] <= '1;
      end
    end else if (seek_start) begin
      bank_nco[~current] <= seek_nco;
      bank_g2[~current] <= ~first_chips(seek_prn);
    end else if (busy) begin
      case (step)
        5'd0:    bank_nco_3[target] <= 34'(engine_sum);
        5'd1:    bank_nco_5[target] <= 35'(engine_sum);
        5'd2:    bank_nco_7[target] <= 35'(engine_sum);
        default: ;
      endcase
    end
  end

  // PASS SCHEDULE
  logic timeline_last;
  logic fill_start;

  assign timeline_last = stream_active & (pass_cycle == LAST_CYCLE);
  assign fill_start = stream_active & (pass_cycle == RUN_FROM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      lagging <= 1'b0;
      armed <= '0;
      running <= '0;
    end else if (!search_active) begin
      armed <= '0;
      running <= '0;
    end else begin
      lagging <= current;
      for (int b = 0; b < 2; b++) begin
        if (load & (target == 1'(b))) begin
          armed[b] <= 1'b1;
        end
        if (fill_start & armed[b]) begin
          running[b] <= 1'b1;
        end
        if (timeline_last & (current == 1'(b)) & ~armed[b]) begin
          running[b] <= 1'b0;
        end
      end
      if (timeline_last & (armed != 2'b00)) begin
        current <= armed[1];
        armed <= '0;
      end
    end
  end

  // GENERATORS
  logic [WINDOW-1:0] window [2];
  logic [1:0]        stepping;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    acq_code_generator #(
      .WINDOW (WINDOW)
    ) u_generator (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (load & (target == 1'(b))),
      .load_g2    (bank_g2[b]),
      .load_phase (product[31:0]),
      .load_chips (start_chip),
      .nco        (bank_nco[b]),
      .nco_3      (bank_nco_3[b]),
      .nco_5      (bank_nco_5[b]),
      .nco_7      (bank_nco_7[b]),
      .run        (running[b]),
      .stepping   (stepping[b]),
      .window     (window[b])
    );
  end

  // LANE CODE
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int GROUP = k / 8;

    logic bank;

    assign bank = (GROUP == 0) ? current : lagging;

    for (genvar j = 0; j < 8; j++) begin : g_sample
      localparam int INDEX = 7 - j + 2 * k + 8 * GROUP;

      assign lane_code[8*k+j] = window[bank][INDEX];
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

  // The disable of an assertion reads the asynchronous reset as a synchronous one.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar b = 0; b < 2; b++) begin : g_check
    seek_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     (fill_start & armed[b]) |-> ~(stepping[b] | busy));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
