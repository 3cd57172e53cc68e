module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  localparam int WORDS = 256;
  localparam int WIDTH = 48;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;

  // FAULT
  // +stuck=NAME:WORD:BIT[,NAME:WORD:BIT...] holds that bit of the instance whose path contains NAME at
  // the complement of every value written to it.
  int               fault_word = -1;
  logic [WIDTH-1:0] fault_mask = '0;

  function automatic bit word_char(input byte c);
    return (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_";
  endfunction

  // Finds the entry whose name stands as a whole word in this instance's path.
  function automatic void find_fault(input string path, input string list, output int word, output int bit_index);
    string entry;
    string name;
    int    start;
    int    colon [2];
    int    found;

    word = -1;
    bit_index = -1;
    list = {list, ","};
    start = 0;
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) != ",")
        continue;
      entry = list.substr(start, i - 1);
      start = i + 1;
      found = 0;
      for (int j = 0; j < entry.len() && found < 2; j++)
        if (entry.getc(j) == ":")
          colon[found++] = j;
      if (found < 2)
        continue;
      name = entry.substr(0, colon[0] - 1);
      for (int p = 0; p + name.len() <= path.len(); p++) begin
        if (path.substr(p, p + name.len() - 1) == name
            && (p == 0 || !word_char(path.getc(p - 1)))
            && (p + name.len() == path.len() || !word_char(path.getc(p + name.len())))) begin
          word = entry.substr(colon[0] + 1, colon[1] - 1).atoi();
          bit_index = entry.substr(colon[1] + 1, entry.len() - 1).atoi();
        end
      end
    end
  endfunction

  string stuck_list;
  int    stuck_word;
  int    stuck_bit;

  initial begin
    if ($value$plusargs("stuck=%s", stuck_list)) begin
      find_fault($sformatf("%m"), stuck_list, stuck_word, stuck_bit);
      if (stuck_word >= 0 && stuck_word < WORDS && stuck_bit >= 0 && stuck_bit < WIDTH) begin
        fault_word = stuck_word;
        fault_mask[stuck_bit] = 1'b1;
        $display("bench: %m holds word %0d bit %0d at the complement of its data", stuck_word, stuck_bit);
      end
    end
  end

  function automatic logic [WIDTH-1:0] stored(input int address, input logic [WIDTH-1:0] value);
    return address == fault_word ? value ^ fault_mask : value;
  endfunction

  // PORT SELECT
  wire              clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire              enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire              write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire              read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]        address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]  data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]  mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ACCESS
  // A read together with a write returns the word as written.
  always @(posedge clk) begin
    if (enable && write) begin
      memory[address] <= stored(int'(address), (memory[address] & ~mask) | (data & mask));
      if (read)
        read_data <= stored(int'(address), (memory[address] & ~mask) | (data & mask));
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
