// Memory BIST: March C- on the ten SRAMs through their BIST ports.
module acq_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  input  logic       bist_abort,

  // capture store, u_cap0 and u_cap1
  output logic       cap_bist_en,
  output logic       cap_bist_men,
  output logic       cap_bist_wen,
  output logic       cap_bist_ren,
  output logic [9:0] cap_bist_addr,
  output logic       cap_bist_data,
  output logic       cap_bist_compare,
  output logic       cap_bist_expect,
  input  logic [1:0] cap_bist_mismatch,

  // partial-sum store, u_ps0_b0 to u_ps1_b3
  output logic       psum_bist_en,
  output logic       psum_bist_men,
  output logic       psum_bist_wen,
  output logic       psum_bist_ren,
  output logic [9:0] psum_bist_addr,
  output logic       psum_bist_data,
  output logic       psum_bist_compare,
  output logic       psum_bist_expect,
  input  logic [7:0] psum_bist_mismatch,

  output logic [9:0] bist_pass,
  output logic [9:0] bist_done,
  output logic       bist_all_done
);

  // March C- elements, each over every address: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0.
  localparam int ELEMENTS = 6;

  // Engine 0 runs the two 1024-word macros and engine 1 the eight 256-word ones, side by side from one
  // start, so each group finishes after its own words.
  localparam logic [9:0] LAST_ADDRESS [2] = '{10'd1023, 10'd255};

  logic [1:0] running;
  logic [2:0] element [2];
  logic [9:0] address [2];
  logic [1:0] second;                    // the write after the read of a two-operation element
  logic [1:0] op_men;
  logic [1:0] op_wen;
  logic [1:0] op_ren;
  logic [1:0] op_data;
  logic [9:0] op_address [2];
  logic [1:0] compare_delay;
  logic [1:0] compare;
  logic [1:0] expect_delay;
  logic [1:0] expect_bit;
  logic [2:0] final_pipe [2];            // the last read of a group on its way to the fail flags
  logic [1:0] group_done;

  for (genvar g = 0; g < 2; g++) begin : g_engine
    logic descending;
    logic next_descending;
    logic single;
    logic element_end;
    logic read_value;

    assign descending = (element[g] == 3'd3) | (element[g] == 3'd4);
    assign next_descending = (element[g] == 3'd2) | (element[g] == 3'd3);
    assign single = (element[g] == 3'd0) | (element[g] == 3'd5);
    assign element_end = (single | second[g]) & (descending ? (address[g] == 10'd0) : (address[g] == LAST_ADDRESS[g]));

    // Elements 1 and 3 read 0, 2 and 4 read 1, 5 reads 0.
    assign read_value = (element[g] == 3'd2) | (element[g] == 3'd4);

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[g] <= 1'b0;
        element[g] <= '0;
        address[g] <= '0;
        second[g] <= 1'b0;
      end else if (bist_abort) begin
        running[g] <= 1'b0;
      end else if (bist_start) begin
        running[g] <= 1'b1;
        element[g] <= '0;
        address[g] <= '0;
        second[g] <= 1'b0;
      end else if (running[g]) begin
        if (single) begin
          second[g] <= 1'b0;
        end else begin
          second[g] <= ~second[g];
        end

        if (element_end) begin
          running[g] <= element[g] != 3'(ELEMENTS - 1);
          element[g] <= element[g] + 3'd1;
          address[g] <= next_descending ? LAST_ADDRESS[g] : 10'd0;
        end else if (single | second[g]) begin
          address[g] <= descending ? address[g] - 10'd1 : address[g] + 10'd1;
        end
      end
    end

    // OPERATION REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_men[g] <= 1'b0;
        op_wen[g] <= 1'b0;
        op_ren[g] <= 1'b0;
        op_data[g] <= 1'b0;
        op_address[g] <= '0;
      end else begin
        op_men[g] <= running[g] & ~bist_abort & ~bist_start;
        op_wen[g] <= running[g] & (element[g] == 3'd0 | second[g]);
        op_ren[g] <= running[g] & (element[g] != 3'd0) & ~second[g];
        op_data[g] <= second[g] ^ read_value;
        op_address[g] <= address[g];
      end
    end

    // COMPARE TIMING
    // The wrapper registers the read data in the cycle after the macro read, so the compare comes two
    // cycles after the read operation, and the fail flags and the done bit follow a cycle later.
    // An abort clears the whole pipeline at once, because the root gate stops this clock one cycle later
    // and a stage left high would hold bist_en on the macros.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        compare_delay[g] <= 1'b0;
        compare[g] <= 1'b0;
        expect_delay[g] <= 1'b0;
        expect_bit[g] <= 1'b0;
        final_pipe[g] <= '0;
        group_done[g] <= 1'b0;
      end else begin
        compare_delay[g] <= op_men[g] & op_ren[g] & ~bist_abort;
        compare[g] <= compare_delay[g] & ~bist_abort;
        expect_delay[g] <= op_data[g];
        expect_bit[g] <= expect_delay[g];
        final_pipe[g][0] <= running[g] & element_end & (element[g] == 3'(ELEMENTS - 1)) & ~bist_abort & ~bist_start;
        final_pipe[g][2:1] <= final_pipe[g][1:0] & {2{~bist_abort}};
        if (bist_start) begin
          group_done[g] <= 1'b0;
        end else if (final_pipe[g][2]) begin
          group_done[g] <= 1'b1;
        end
      end
    end
  end

  // PORTS TO THE WRAPPERS
  assign cap_bist_en = running[0] | op_men[0] | compare_delay[0] | compare[0];
  assign cap_bist_men = op_men[0];
  assign cap_bist_wen = op_wen[0];
  assign cap_bist_ren = op_ren[0];
  assign cap_bist_addr = op_address[0];
  assign cap_bist_data = op_data[0];
  assign cap_bist_compare = compare[0];
  assign cap_bist_expect = expect_bit[0];

  assign psum_bist_en = running[1] | op_men[1] | compare_delay[1] | compare[1];
  assign psum_bist_men = op_men[1];
  assign psum_bist_wen = op_wen[1];
  assign psum_bist_ren = op_ren[1];
  assign psum_bist_addr = op_address[1];
  assign psum_bist_data = op_data[1];
  assign psum_bist_compare = compare[1];
  assign psum_bist_expect = expect_bit[1];

  // RESULTS
  logic [9:0] mismatch;
  logic [9:0] fail;
  logic [9:0] compare_macro;

  assign mismatch = {psum_bist_mismatch, cap_bist_mismatch};
  assign compare_macro = {{8{compare[1]}}, {2{compare[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (bist_start) begin
      fail <= '0;
    end else begin
      fail <= fail | (mismatch & compare_macro);
    end
  end

  assign bist_done = {{8{group_done[1]}}, {2{group_done[0]}}};
  assign bist_pass = bist_done & ~fail;
  assign bist_all_done = &group_done;

  // CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_n === 1'b0);
    reset_seen = 1'b1;
  end

  abort_releases_macros : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    bist_abort |=> ~cap_bist_en & ~psum_bist_en);

endmodule
