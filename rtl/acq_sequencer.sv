// Sequencer: states, commands, pass timeline and root clock enables.
module acq_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // commands from the ring
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_code,
  input  logic [5:0]  cfg_prn,
  input  logic [10:0] cfg_offset,
  input  logic [8:0]  cfg_passes,
  input  logic [31:0] cfg_nco,
  input  logic        sample_reset_core,

  // unit events
  input  logic        word_arriving,
  input  logic        capture_started,
  input  logic        capture_done,
  input  logic        bist_all_done,
  input  logic        pass_end,

  // root clock enables
  output logic        en_capture,
  output logic        en_mf,
  output logic        en_psum,
  output logic        en_fft,
  output logic        en_peak,
  output logic        en_bist,

  // status
  output logic [2:0]  st_state,
  output logic        st_snapshot_valid,
  output logic        st_search_queued,
  output logic        st_cmd_refused,
  output logic [8:0]  st_pass_count,
  output logic [15:0] st_pass_cycles,

  // unit control
  output logic        capture_arm,
  output logic        bist_start,
  output logic        search_abort,
  output logic        peak_abort,
  output logic        search_start,

  // search timeline
  output logic        search_active,
  output logic        stream_active,
  output logic        mf_pass,
  output logic [11:0] pass_cycle,
  output logic [10:0] pass_offset,
  output logic        pass_last,
  output logic [8:0]  pass_number,
  output logic [3:0]  search_number,

  // code phase seek for the next pass
  output logic        seek_start,
  output logic [5:0]  seek_prn,
  output logic [11:0] seek_offset,
  output logic [31:0] seek_nco
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] ARMED   = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] SEARCH  = 3'd3;
  localparam logic [2:0] BIST    = 3'd4;

  localparam logic [3:0] CMD_ARM         = 4'd1;
  localparam logic [3:0] CMD_SEARCH      = 4'd2;
  localparam logic [3:0] CMD_ABORT       = 4'd3;
  localparam logic [3:0] CMD_BIST        = 4'd4;
  localparam logic [3:0] CMD_CLEAR_FLAGS = 4'd6;

  localparam int MAX_PASSES = 2048 / LANES;

  // The lead-in covers the code seek of the first pass. At its worst (start chip 1022) the seek is done by
  // cycle 4089, where the code window of 16 lanes starts to fill. The start is odd so that the read
  // stream loads its first address on the first gated capture clock edge.
  localparam logic [11:0] LEAD_IN_START = 12'd3939;
  localparam logic [11:0] LEAD_IN_SEEK  = LEAD_IN_START + 12'd1;
  localparam logic [11:0] LAST_CYCLE    = 12'd4095;

  // The bank that served the pass before is free from cycle 1, and a seek started by LEAD_IN_SEEK ends
  // before the window fill. A search queued later than that starts after a lead-in of its own.
  localparam logic [11:0] SEEK_FIRST = 12'd2;
  localparam logic [11:0] SEEK_LAST  = LEAD_IN_SEEK;

  // The last pass still has its read-out, the transform and the peak list ahead of it.
  localparam logic [12:0] DRAIN_CYCLES = 13'd4352;
  localparam logic [12:0] MF_TAIL      = 13'd8;

  logic [2:0]  state;
  logic        snapshot_valid;
  logic        cmd_refused;
  logic        sample_reset_seen;

  // running and queued search
  logic [5:0]  run_prn;
  logic [8:0]  run_passes;
  logic [31:0] run_nco;
  logic        queued;
  logic [5:0]  queue_prn;
  logic [10:0] queue_first;
  logic [8:0]  queue_passes;
  logic [31:0] queue_nco;

  // timeline
  logic [11:0] cycle;
  logic        lead_in;
  logic        in_pass;
  logic        next_sought;
  logic        draining;
  logic [12:0] drain_count;
  logic [8:0]  pass_index;
  logic [11:0] offset;                     // lane 0 delay, wraps only in pass_offset
  logic [3:0]  search_count;
  logic [3:0]  search_id;

  // pass ends
  logic [8:0]  ended_pass;
  logic [3:0]  ended_search;
  logic        pass_ended_once;
  logic [15:0] end_spacing;
  logic [8:0]  pass_count;
  logic [15:0] pass_cycles;

  logic        bist_entered;
  logic [1:0]  bist_guard;

  // NEXT PASS
  logic        more_passes;
  logic        next_exists;
  logic        timeline_end;
  logic        drain_done;

  assign more_passes = (pass_index + 9'd1) < run_passes;
  assign next_exists = more_passes | queued;
  assign timeline_end = (lead_in | in_pass) & (cycle == LAST_CYCLE);
  assign drain_done = draining & (drain_count == DRAIN_CYCLES);

  logic seek_lead_in;
  logic seek_pass;

  assign seek_lead_in = lead_in & ~next_sought & (cycle == LEAD_IN_SEEK);
  assign seek_pass = in_pass & ~next_sought & next_exists & (cycle >= SEEK_FIRST) & (cycle <= SEEK_LAST);

  // COMMAND DECODE
  logic cmd_arm;
  logic cmd_search;
  logic cmd_abort;
  logic cmd_bist;
  logic cmd_clear;
  logic search_valid;

  assign cmd_arm = cmd_valid & (cmd_code == CMD_ARM);
  assign cmd_search = cmd_valid & (cmd_code == CMD_SEARCH);
  assign cmd_abort = cmd_valid & (cmd_code == CMD_ABORT);
  assign cmd_bist = cmd_valid & (cmd_code == CMD_BIST);
  assign cmd_clear = cmd_valid & (cmd_code == CMD_CLEAR_FLAGS);

  assign search_valid = (cfg_prn >= 6'd1) & (cfg_prn <= 6'd32) & (cfg_passes >= 9'd1)
                        & (cfg_passes <= 9'(MAX_PASSES));

  logic pass_free;
  logic take_arm;
  logic take_search;
  logic take_queue;
  logic take_bist;
  logic refuse;

  // A search that arrives in or after the last cycle of the last pass, with none queued, starts at once
  // as one taken from idle.
  assign pass_free = ~lead_in & (~in_pass | (timeline_end & ~more_passes & ~queued));
  assign take_search = cmd_search & search_valid
                       & (((state == IDLE) & snapshot_valid) | ((state == SEARCH) & pass_free));
  assign take_queue = cmd_search & (state == SEARCH) & ~pass_free & ~queued & search_valid;
  assign take_arm = cmd_arm & (state == IDLE);
  assign take_bist = cmd_bist & (state == IDLE);
  assign refuse = (cmd_arm & ~take_arm) | (cmd_search & ~take_search & ~take_queue) | (cmd_bist & ~take_bist);

  // SAMPLE RESET EDGE
  logic sample_reset_rise;

  assign sample_reset_rise = sample_reset_core & ~sample_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_reset_seen <= 1'b0;
    end else begin
      sample_reset_seen <= sample_reset_core;
    end
  end

  // ENDING
  logic end_capture;
  logic end_search;
  logic end_bist;

  assign end_capture = ((state == ARMED) | (state == CAPTURE)) & (cmd_abort | sample_reset_rise);
  assign end_search = (state == SEARCH) & (cmd_abort | sample_reset_rise);
  assign end_bist = (state == BIST) & cmd_abort;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      snapshot_valid <= 1'b0;
      cmd_refused <= 1'b0;
      bist_entered <= 1'b0;
      bist_guard <= '0;
    end else begin
      bist_entered <= 1'b0;
      if (bist_guard != 2'd3) begin
        bist_guard <= bist_guard + 2'd1;
      end

      if (refuse) begin
        cmd_refused <= 1'b1;
      end else if (cmd_clear) begin
        cmd_refused <= 1'b0;
      end

      if (end_capture | end_search | end_bist) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (take_arm) begin
              state <= ARMED;
              snapshot_valid <= 1'b0;
            end else if (take_search) begin
              state <= SEARCH;
            end else if (take_bist) begin
              state <= BIST;
              snapshot_valid <= 1'b0;
              bist_entered <= 1'b1;
              bist_guard <= '0;
            end
          end
          ARMED: begin
            if (capture_started) begin
              state <= CAPTURE;
            end
          end
          CAPTURE: begin
            if (capture_done) begin
              state <= IDLE;
              snapshot_valid <= 1'b1;
            end
          end
          SEARCH: begin
            if (drain_done & ~lead_in & ~in_pass & ~queued & ~take_search) begin
              state <= IDLE;
            end
          end
          BIST: begin
            // bist_all_done keeps its value from the last BIST until the BIST unit has seen bist_start
            if (bist_all_done & (bist_guard == 2'd3)) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // SEARCH CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_prn <= 6'd1;
      run_passes <= 9'd1;
      run_nco <= '0;
      queued <= 1'b0;
      queue_prn <= 6'd1;
      queue_first <= '0;
      queue_passes <= 9'd1;
      queue_nco <= '0;
    end else if (end_search) begin
      queued <= 1'b0;
    end else if (take_search) begin
      run_prn <= cfg_prn;
      run_passes <= cfg_passes;
      run_nco <= cfg_nco;
    end else begin
      if (take_queue) begin
        queued <= 1'b1;
        queue_prn <= cfg_prn;
        queue_first <= cfg_offset;
        queue_passes <= cfg_passes;
        queue_nco <= cfg_nco;
      end
      if (timeline_end & ~more_passes & ~lead_in & queued) begin
        queued <= 1'b0;
        run_prn <= queue_prn;
        run_passes <= queue_passes;
        run_nco <= queue_nco;
      end
    end
  end

  // TIMELINE
  logic start_next;
  logic enter_lead_in;

  assign start_next = timeline_end & next_sought;
  assign enter_lead_in = timeline_end & ~next_sought & ~lead_in & ~more_passes & queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      lead_in <= 1'b0;
      in_pass <= 1'b0;
      next_sought <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      pass_index <= '0;
      offset <= '0;
      search_count <= '0;
      search_id <= '0;
      search_start <= 1'b0;
    end else begin
      search_start <= 1'b0;

      if (draining & ~drain_done) begin
        drain_count <= drain_count + 13'd1;
      end

      if (end_search) begin
        lead_in <= 1'b0;
        in_pass <= 1'b0;
        next_sought <= 1'b0;
        draining <= 1'b0;
      end else if (take_search) begin
        lead_in <= 1'b1;
        in_pass <= 1'b0;
        cycle <= LEAD_IN_START;
        next_sought <= 1'b0;
        draining <= 1'b0;
        pass_index <= '0;
        offset <= 12'(cfg_offset);
      end else if (enter_lead_in) begin
        lead_in <= 1'b1;
        in_pass <= 1'b0;
        cycle <= LEAD_IN_START;
        next_sought <= 1'b0;
        pass_index <= '0;
        offset <= 12'(queue_first);
      end else begin
        if (lead_in | in_pass) begin
          cycle <= cycle + 12'd1;
        end
        if (seek_lead_in | seek_pass) begin
          next_sought <= 1'b1;
        end
        if (start_next) begin
          next_sought <= 1'b0;
          lead_in <= 1'b0;
          in_pass <= 1'b1;
          if (lead_in | ~more_passes) begin
            search_start <= 1'b1;
            search_id <= search_count;
            search_count <= search_count + 4'd1;
          end
          if (lead_in) begin
            pass_index <= '0;
          end else if (more_passes) begin
            pass_index <= pass_index + 9'd1;
            offset <= offset + 12'(LANES);
          end else begin
            pass_index <= '0;
            offset <= 12'(queue_first);
          end
        end else if (timeline_end) begin
          lead_in <= 1'b0;
          in_pass <= 1'b0;
          draining <= 1'b1;
          drain_count <= '0;
        end
      end
    end
  end

  // SEEK REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_start <= 1'b0;
      seek_prn <= 6'd1;
      seek_offset <= '0;
      seek_nco <= '0;
    end else begin
      seek_start <= (seek_lead_in | seek_pass) & ~end_search;
      if (seek_lead_in) begin
        seek_prn <= run_prn;
        seek_offset <= offset;
        seek_nco <= run_nco;
      end else if (seek_pass & more_passes) begin
        seek_prn <= run_prn;
        seek_offset <= offset + 12'(LANES);
        seek_nco <= run_nco;
      end else if (seek_pass) begin
        seek_prn <= queue_prn;
        seek_offset <= 12'(queue_first);
        seek_nco <= queue_nco;
      end
    end
  end

  // PASS ENDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_pass <= '0;
      ended_search <= '0;
      pass_ended_once <= 1'b0;
      end_spacing <= '0;
      pass_count <= '0;
      pass_cycles <= '0;
    end else begin
      if (in_pass & timeline_end) begin
        ended_pass <= pass_index;
        ended_search <= search_id;
      end

      if (start_next & (lead_in | ~more_passes)) begin
        pass_count <= '0;
      end else if (pass_end & (ended_search == search_id)) begin
        pass_count <= ended_pass + 9'd1;
      end

      if (pass_end) begin
        end_spacing <= 16'd1;
        pass_ended_once <= 1'b1;
        if (pass_ended_once) begin
          pass_cycles <= end_spacing;
        end
      end else if (end_spacing != 16'hFFFF) begin
        end_spacing <= end_spacing + 16'd1;
      end
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      search_abort <= 1'b0;
      peak_abort <= 1'b0;
    end else begin
      bist_start <= bist_entered;
      search_abort <= end_capture | end_search | end_bist;
      peak_abort <= end_search;
    end
  end

  // OUTPUTS
  assign search_active = (state == SEARCH);
  assign stream_active = lead_in | in_pass;
  assign mf_pass = in_pass;
  assign pass_cycle = cycle;
  assign pass_offset = offset[10:0];
  assign pass_last = ~more_passes;
  assign pass_number = pass_index;
  assign search_number = search_id;

  assign capture_arm = (state == ARMED) | (state == CAPTURE);

  // Armed, the capture clock runs only for the cycle that takes the first word and the cycle after.
  assign en_capture = (state == CAPTURE) | ((state == ARMED) & word_arriving) | (state == BIST) | stream_active;
  assign en_mf = lead_in | in_pass | (draining & (drain_count < MF_TAIL) & (state == SEARCH));
  assign en_psum = search_active | (state == BIST);
  assign en_fft = search_active;
  assign en_peak = search_active;
  assign en_bist = (state == BIST);

  assign st_state = state;
  assign st_snapshot_valid = snapshot_valid;
  assign st_search_queued = queued;
  assign st_cmd_refused = cmd_refused;
  assign st_pass_count = pass_count;
  assign st_pass_cycles = pass_cycles;

endmodule
