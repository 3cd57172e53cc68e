// Configuration ring: shift frame, register file and the handshakes to and from the core domain.
module acq_ring #(
  parameter int LANES = 8
) (
  // ring side
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  input  logic          ring_in,
  input  logic          ring_latch,
  output logic          ring_out,
  output logic          done,
  output logic          frontend_enable,

  // core side
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          rst_core_hs_n,
  output logic          cmd_valid,
  output logic [3:0]    cmd_code,
  output logic [5:0]    cfg_prn,
  output logic [10:0]   cfg_offset,
  output logic [8:0]    cfg_passes,
  output logic [31:0]   cfg_nco,
  output logic          core_reset_bit,
  output logic          sample_reset_bit,
  output logic          sample_reset_core,

  // status bundle, core side
  input  logic [2:0]    st_state,
  input  logic          st_snapshot_valid,
  input  logic          st_search_queued,
  input  logic          st_cmd_refused,
  input  logic [8:0]    st_pass_count,
  input  logic [9:0]    st_bist_pass,
  input  logic [9:0]    st_bist_done,
  input  logic [31:0]   st_signature,
  input  logic [12:0]   st_signature_tag,
  input  logic [15:0]   st_pass_cycles,
  input  logic          result_new,
  input  logic [8*18-1:0] result_mag,
  input  logic [8*11-1:0] result_offset,
  input  logic [8*7-1:0]  result_bin,
  input  logic [7:0]    result_flip,
  input  logic [7:0]    result_valid
);

  localparam int STATUS_BITS = 96;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_SEARCH_PRN = 7'h02;
  localparam logic [6:0] ADDR_SEARCH_OFFSET = 7'h03;
  localparam logic [6:0] ADDR_SEARCH_PASSES = 7'h04;
  localparam logic [6:0] ADDR_CODE_NCO = 7'h05;
  localparam logic [6:0] ADDR_COMMAND = 7'h06;
  localparam logic [6:0] ADDR_STATUS = 7'h08;
  localparam logic [6:0] ADDR_BIST = 7'h09;
  localparam logic [6:0] ADDR_SIGNATURE = 7'h0A;
  localparam logic [6:0] ADDR_SIGNATURE_TAG = 7'h0B;
  localparam logic [6:0] ADDR_PASS_CYCLES = 7'h0C;

  localparam logic [3:0] CMD_ARM = 4'd1;
  localparam logic [3:0] CMD_SEARCH = 4'd2;
  localparam logic [3:0] CMD_ABORT = 4'd3;
  localparam logic [3:0] CMD_BIST = 4'd4;
  localparam logic [3:0] CMD_RELEASE = 4'd5;
  localparam logic [3:0] CMD_CLEAR_FLAGS = 4'd6;

  localparam logic [31:0] ID_VALUE = {16'hBA0C, 8'h01, 8'(LANES)};
  localparam logic [8:0] PASSES_RESET = 9'(2048 / LANES);

  // RING DOMAIN REGISTERS
  logic [39:0] frame;
  logic [2:0]  control;
  logic [5:0]  search_prn;
  logic [10:0] search_offset;
  logic [8:0]  search_passes;
  logic [31:0] code_nco;
  logic [3:0]  command;
  logic        cmd_request;               // toggles once per command sent
  logic        cmd_ack;
  logic        result_ready;
  logic        overrun;
  logic        ring_refused;
  logic [3:0]  result_seq;
  logic        status_request_ring;
  logic        status_seen;               // acknowledge of the status transfer
  logic        status_taken;
  logic [STATUS_BITS:0] status_copy;      // top bit: the transfer carries a new result set
  logic [17:0] copy_mag [8];
  logic [10:0] copy_offset [8];
  logic [6:0]  copy_bin [8];
  logic [7:0]  copy_flip;
  logic [7:0]  copy_valid;

  // CORE DOMAIN REGISTERS
  logic        cmd_request_core;
  logic        cmd_seen;                  // acknowledge of the command transfer
  logic        status_request;            // toggles once per status transfer
  logic        status_ack;
  logic        core_running;
  logic        status_force;
  logic        result_pending;
  logic        result_new_seen;
  logic [STATUS_BITS:0] status_send;

  // FRAME DECODE
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [31:0] frame_data;
  logic [3:0]  frame_code;
  logic        latch_write;

  assign frame_write = frame[39];
  assign frame_address = frame[38:32];
  assign frame_data = frame[31:0];
  assign frame_code = frame[3:0];
  assign latch_write = ring_latch & frame_write;

  // STATUS COPY FIELDS
  logic [2:0]  copy_state;
  logic        copy_snapshot_valid;
  logic        copy_search_queued;
  logic        copy_cmd_refused;
  logic [8:0]  copy_pass_count;
  logic [9:0]  copy_bist_pass;
  logic [9:0]  copy_bist_done;
  logic [31:0] copy_signature;
  logic [12:0] copy_signature_tag;
  logic [15:0] copy_pass_cycles;
  logic        copy_result_flag;

  assign copy_state = status_copy[2:0];
  assign copy_snapshot_valid = status_copy[3];
  assign copy_search_queued = status_copy[4];
  assign copy_cmd_refused = status_copy[5];
  assign copy_pass_count = status_copy[14:6];
  assign copy_bist_pass = status_copy[24:15];
  assign copy_bist_done = status_copy[34:25];
  assign copy_signature = status_copy[66:35];
  assign copy_signature_tag = status_copy[79:67];
  assign copy_pass_cycles = status_copy[95:80];
  assign copy_result_flag = status_copy[STATUS_BITS];

  // READ MUX
  logic [31:0] read_data;
  logic [2:0]  read_entry;

  assign read_entry = frame_address[3:1];

  always_comb begin
    read_data = '0;
    case (frame_address)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CONTROL:       read_data = {29'd0, control};
      ADDR_SEARCH_PRN:    read_data = {26'd0, search_prn};
      ADDR_SEARCH_OFFSET: read_data = {21'd0, search_offset};
      ADDR_SEARCH_PASSES: read_data = {23'd0, search_passes};
      ADDR_CODE_NCO:      read_data = code_nco;
      ADDR_STATUS: begin
        read_data[2:0] = copy_state;
        read_data[3] = copy_snapshot_valid;
        read_data[4] = copy_search_queued;
        read_data[5] = result_ready;
        read_data[6] = overrun;
        read_data[7] = copy_cmd_refused;
        read_data[8] = ring_refused;
        read_data[9] = control[0];
        read_data[10] = control[1];
        read_data[15:12] = result_seq;
        read_data[24:16] = copy_pass_count;
      end
      ADDR_BIST:          read_data = {6'd0, copy_bist_done, 6'd0, copy_bist_pass};
      ADDR_SIGNATURE:     read_data = copy_signature;
      ADDR_SIGNATURE_TAG: read_data = {16'd0, copy_signature_tag[12:9], 3'd0, copy_signature_tag[8:0]};
      ADDR_PASS_CYCLES:   read_data = {16'd0, copy_pass_cycles};
      default: begin
        if (frame_address[6:4] == 3'b001) begin
          if (frame_address[0]) begin
            read_data[10:0] = copy_offset[read_entry];
            read_data[22:16] = copy_bin[read_entry];
            read_data[24] = copy_flip[read_entry];
          end else begin
            read_data[17:0] = copy_mag[read_entry];
            read_data[31] = copy_valid[read_entry];
          end
        end
      end
    endcase
  end

  // COMMANDS AND REFUSALS
  logic command_write;
  logic command_for_core;
  logic command_outstanding;
  logic command_refused;
  logic command_send;
  logic config_write;
  logic config_refused;
  logic release_now;
  logic clear_now;

  assign command_write = latch_write & (frame_address == ADDR_COMMAND);
  assign command_for_core = (frame_code == CMD_ARM) | (frame_code == CMD_SEARCH) | (frame_code == CMD_ABORT) | (frame_code == CMD_BIST);
  assign command_outstanding = cmd_request ^ cmd_ack;

  // CLEAR_FLAGS is refused like a command for the core while the previous command is on its way, so that
  // no flag is cleared in the ring alone. Under core reset it acts in the ring only, since the reset
  // clears cmd_refused.
  assign command_refused = command_write & ((command_for_core & (control[0] | ((frame_code == CMD_ARM) & control[1])))
                                            | ((command_for_core | (frame_code == CMD_CLEAR_FLAGS)) & command_outstanding));
  assign command_send = command_write & ~command_refused & (command_for_core | ((frame_code == CMD_CLEAR_FLAGS) & ~control[0]));

  assign config_write = latch_write & ((frame_address == ADDR_SEARCH_PRN) | (frame_address == ADDR_SEARCH_OFFSET) | (frame_address == ADDR_SEARCH_PASSES) | (frame_address == ADDR_CODE_NCO));
  assign config_refused = config_write & command_outstanding;

  assign release_now = command_write & (frame_code == CMD_RELEASE);
  assign clear_now = command_write & (frame_code == CMD_CLEAR_FLAGS) & ~command_outstanding;

  // SHIFT FRAME
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame <= '0;
    end else if (ring_latch) begin
      frame <= {frame[39:32], read_data};
    end else begin
      frame <= {frame[38:0], ring_in};
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      control <= '0;
    end else if (latch_write & (frame_address == ADDR_CONTROL)) begin
      control <= frame_data[2:0];
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      search_prn <= 6'd1;
      search_offset <= '0;
      search_passes <= PASSES_RESET;
      code_nco <= 32'h3FF00000;
    end else if (config_write & ~command_outstanding) begin
      if (frame_address == ADDR_SEARCH_PRN) begin
        search_prn <= frame_data[5:0];
      end
      if (frame_address == ADDR_SEARCH_OFFSET) begin
        search_offset <= frame_data[10:0];
      end
      if (frame_address == ADDR_SEARCH_PASSES) begin
        search_passes <= frame_data[8:0];
      end
      if (frame_address == ADDR_CODE_NCO) begin
        code_nco <= frame_data;
      end
    end
  end

  // COMMAND REQUEST
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      command <= '0;
      cmd_request <= 1'b0;
    end else if (command_send) begin
      command <= frame_code;
      cmd_request <= ~cmd_request;
    end
  end

  acq_sync u_sync_command_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (cmd_seen),
    .q     (cmd_ack)
  );

  // STATUS RECEIVE
  // The last-seen register follows the request even while the core is held in reset, so a refused
  // transfer completes. The copy is not loaded then, and keeps the status from before the reset.
  // The result set is loaded one ring cycle after the status, once the flag that says it is new has
  // become a ring register, because no enable of this domain may depend on a core register directly.
  logic status_take;
  logic result_take;

  acq_sync u_sync_status_request (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_request_ring;
    end
  end

  assign status_take = (status_request_ring ^ status_seen) & ~control[0];
  assign result_take = status_taken & copy_result_flag & ~control[0];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_copy <= '0;
    end else if (status_take) begin
      status_copy <= status_send;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_taken <= 1'b0;
    end else begin
      status_taken <= status_take;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      for (int i = 0; i < 8; i++) begin
        copy_mag[i] <= '0;
        copy_offset[i] <= '0;
        copy_bin[i] <= '0;
      end
      copy_flip <= '0;
      copy_valid <= '0;
    end else if (result_take) begin
      for (int i = 0; i < 8; i++) begin
        copy_mag[i] <= result_mag[i*18 +: 18];
        copy_offset[i] <= result_offset[i*11 +: 11];
        copy_bin[i] <= result_bin[i*7 +: 7];
      end
      copy_flip <= result_flip;
      copy_valid <= result_valid;
    end
  end

  // RING FLAGS
  // A result set that arrives with RELEASE in the same edge is the new one, so it stays ready.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      result_ready <= 1'b0;
      overrun <= 1'b0;
      ring_refused <= 1'b0;
      result_seq <= '0;
    end else begin
      if (result_take) begin
        result_ready <= 1'b1;
      end else if (release_now) begin
        result_ready <= 1'b0;
      end

      if (result_take & result_ready & ~release_now) begin
        overrun <= 1'b1;
      end else if (clear_now) begin
        overrun <= 1'b0;
      end

      if (command_refused | config_refused) begin
        ring_refused <= 1'b1;
      end else if (clear_now) begin
        ring_refused <= 1'b0;
      end

      if (result_take) begin
        result_seq <= result_seq + 4'd1;
      end
    end
  end

  assign ring_out = frame[39];
  assign done = result_ready;
  assign frontend_enable = control[2];
  assign core_reset_bit = control[0];
  assign sample_reset_bit = control[1];

  // COMMAND RECEIVE, CORE SIDE
  // The ring holds the code and the settings until cmd_seen returns, so they are read only in the
  // cmd_valid cycle.
  acq_sync u_sync_command (
    .clk   (clk_core),
    .rst_n (rst_core_hs_n),
    .d     (cmd_request),
    .q     (cmd_request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_hs_n) begin
    if (!rst_core_hs_n) begin
      cmd_seen <= 1'b0;
    end else begin
      cmd_seen <= cmd_request_core;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= cmd_request_core ^ cmd_seen;
    end
  end

  assign cmd_code = command;
  assign cfg_prn = search_prn;
  assign cfg_offset = search_offset;
  assign cfg_passes = search_passes;
  assign cfg_nco = code_nco;

  acq_sync u_sync_sample_reset (
    .clk   (clk_core),
    .rst_n (rst_core_hs_n),
    .d     (control[1]),
    .q     (sample_reset_core)
  );

  // STATUS SEND, CORE SIDE
  // status_force makes the first transfer after any core reset, so the ring learns the cleared status.
  // A result set counts once on the rising edge of result_new, which stays high if the peak clock stops
  // right after the pulse.
  logic [STATUS_BITS-1:0] status_bundle;
  logic status_idle;
  logic status_start;
  logic result_event;

  assign status_bundle = {st_pass_cycles, st_signature_tag, st_signature, st_bist_done, st_bist_pass,
                          st_pass_count, st_cmd_refused, st_search_queued, st_snapshot_valid, st_state};
  assign status_idle = ~(status_request ^ status_ack);
  assign result_event = result_new & ~result_new_seen;
  assign status_start = core_running & status_idle & ((status_bundle != status_send[STATUS_BITS-1:0]) | status_force | result_pending | result_event);

  acq_sync u_sync_status_ack (
    .clk   (clk_core),
    .rst_n (rst_core_hs_n),
    .d     (status_seen),
    .q     (status_ack)
  );

  always_ff @(posedge clk_core or negedge rst_core_hs_n) begin
    if (!rst_core_hs_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
      status_force <= 1'b1;
      result_pending <= 1'b0;
      result_new_seen <= 1'b0;
    end else begin
      core_running <= 1'b1;
      result_new_seen <= result_new;
      if (status_start) begin
        status_force <= 1'b0;
        result_pending <= 1'b0;
      end else if (result_event) begin
        result_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_send <= '0;
    end else if (status_start) begin
      status_send <= {result_pending | result_event, status_bundle};
    end
  end

endmodule
