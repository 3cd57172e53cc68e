// Matched filter: LANES lanes in groups of eight, group g running g cycles behind group 0.
module acq_matched_filter #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                search_active,
  input  logic                mf_pass,
  input  logic [4:0]          sub_block_cycle,
  input  logic [31:0]         stream_samples,
  input  logic [8*LANES-1:0]  lane_code,
  output logic [24*LANES-1:0] lane_sums,       // lane k: {I, Q} in bits [24k+23:24k]
  output logic [LANES/8-1:0]  group_done       // group g holds complete sub-block sums
);

  localparam int GROUPS = LANES / 8;
  localparam int DEPTH = GROUPS + 2;

  // CONTROL PIPELINE
  // Stage g is the product stage of group g, g + 1 its sum stage and g + 2 the cycle its sums are done.
  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] restart_pipe;
  logic [DEPTH-1:0] last_pipe;

  assign valid_pipe[0] = mf_pass;
  assign restart_pipe[0] = (sub_block_cycle == 5'd0);
  assign last_pipe[0] = (sub_block_cycle == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe[DEPTH-1:1] <= '0;
      restart_pipe[DEPTH-1:1] <= '0;
      last_pipe[DEPTH-1:1] <= '0;
    end else if (!search_active) begin
      valid_pipe[DEPTH-1:1] <= '0;
      restart_pipe[DEPTH-1:1] <= '0;
      last_pipe[DEPTH-1:1] <= '0;
    end else begin
      valid_pipe[DEPTH-1:1] <= valid_pipe[DEPTH-2:0];
      restart_pipe[DEPTH-1:1] <= restart_pipe[DEPTH-2:0];
      last_pipe[DEPTH-1:1] <= last_pipe[DEPTH-2:0];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_done
    assign group_done[g] = valid_pipe[g+2] & last_pipe[g+2];
  end

  // SAMPLES
  // Every later group takes the samples of the group before it one cycle later.
  logic [31:0] group_samples [GROUPS];

  assign group_samples[0] = stream_samples;

  for (genvar g = 1; g < GROUPS; g++) begin : g_lag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_samples[g] <= '0;
      end else if (valid_pipe[g-1]) begin
        group_samples[g] <= group_samples[g-1];
      end
    end
  end

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int GROUP = k / 8;

    acq_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .samples       (group_samples[GROUP]),
      .code          (lane_code[8*k +: 8]),
      .product_valid (valid_pipe[GROUP]),
      .sum_valid     (valid_pipe[GROUP+1]),
      .sum_restart   (restart_pipe[GROUP+1]),
      .sum_i         (lane_sums[24*k+12 +: 12]),
      .sum_q         (lane_sums[24*k +: 12])
    );
  end

endmodule
