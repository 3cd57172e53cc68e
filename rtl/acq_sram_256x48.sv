// Partial-sum bank SRAM with its own clock gate and read data register.
module acq_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        access;
  logic        read;
  logic        read_done;
  logic        macro_clk;
  logic [47:0] macro_dout;

  assign access = bist_en ? bist_men : men;
  assign read = bist_en ? (bist_men & bist_ren) : (men & ren);

  acq_clock_gate u_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({48{bist_data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // READ DATA REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (read_done) begin
      dout <= macro_dout;
    end
  end

  assign bist_mismatch = bist_compare & (dout != {48{bist_expect}});

endmodule
