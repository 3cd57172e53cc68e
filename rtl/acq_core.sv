// Acquisition core: every functional unit and the wiring between them.
module acq_core #(
  parameter int LANES = 8,
  parameter bit FFT_BANKED = 1'b0     // banked delay lines in the FFT
) (
  input  logic       core_clk,
  input  logic       sample_clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       capture_trigger,
  input  logic [1:0] sample_i,
  input  logic [1:0] sample_q,
  input  logic       ring_in,
  input  logic       ring_latch,
  output logic       ring_out,
  output logic       done,
  output logic       frontend_enable,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int FFT_BITS = 19;         // OUT_BITS of acq_fft
  localparam int TAG_BITS = 18;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_sample;
  logic clk_ring;
  logic clk_capture;
  logic clk_mf;
  logic clk_psum;
  logic clk_fft;
  logic fft_running;
  logic clk_peak;
  logic clk_bist;
  logic rst_core_n;
  logic rst_core_hs_n;
  logic rst_sample_n;
  logic rst_sample_hs_n;
  logic rst_ring_n;

  // RING TO CORE
  logic        cmd_valid;
  logic [3:0]  cmd_code;
  logic [5:0]  cfg_prn;
  logic [10:0] cfg_offset;
  logic [8:0]  cfg_passes;
  logic [31:0] cfg_nco;
  logic        core_reset_bit;
  logic        sample_reset_bit;
  logic        sample_reset_core;

  // STATUS
  logic [2:0]  st_state;
  logic        st_snapshot_valid;
  logic        st_search_queued;
  logic        st_cmd_refused;
  logic [8:0]  st_pass_count;
  logic [9:0]  st_bist_pass;
  logic [9:0]  st_bist_done;
  logic [31:0] st_signature;
  logic [12:0] st_signature_tag;
  logic [15:0] st_pass_cycles;

  // SEQUENCER CONTROL
  logic        en_capture;
  logic        en_mf;
  logic        en_psum;
  logic        en_fft;
  logic        en_peak;
  logic        en_bist;
  logic        capture_arm;
  logic        word_arriving;
  logic        capture_started;
  logic        capture_done;
  logic        bist_start;
  logic        bist_all_done;
  logic        search_abort;
  logic        peak_abort;
  logic        search_active;
  logic        stream_active;
  logic        mf_pass;
  logic [11:0] pass_cycle;
  logic [10:0] pass_offset;
  logic        pass_last;
  logic [8:0]  pass_number;
  logic [3:0]  search_number;
  logic        pass_end;
  logic        seek_start;
  logic [5:0]  seek_prn;
  logic [11:0] seek_offset;
  logic [31:0] seek_nco;

  // SEARCH DATAPATH
  logic [31:0]         stream_samples;
  logic [8*LANES-1:0]  lane_code;
  logic [24*LANES-1:0] lane_sums;
  logic [LANES/8-1:0]  group_done;

  logic                       psum_fft_valid;
  logic                       psum_fft_first;
  logic                       psum_fft_negate;
  logic signed [11:0]         psum_fft_re;
  logic signed [11:0]         psum_fft_im;
  logic [TAG_BITS-1:0]        psum_fft_tag;
  logic                       search_epoch;

  logic                       fft_valid;
  logic                       fft_first;
  logic                       fft_last;
  logic [6:0]                 fft_bin;
  logic signed [FFT_BITS-1:0] fft_re;
  logic signed [FFT_BITS-1:0] fft_im;
  logic [TAG_BITS-1:0]        fft_tag;

  // RESULT SET
  logic          result_new;
  logic [8*18-1:0] result_mag;
  logic [8*11-1:0] result_offset;
  logic [8*7-1:0]  result_bin;
  logic [7:0]    result_flip;
  logic [7:0]    result_valid;

  // MEMORY BIST
  logic       cap_bist_en;
  logic       cap_bist_men;
  logic       cap_bist_wen;
  logic       cap_bist_ren;
  logic [9:0] cap_bist_addr;
  logic       cap_bist_data;
  logic       cap_bist_compare;
  logic       cap_bist_expect;
  logic [1:0] cap_bist_mismatch;
  logic       psum_bist_en;
  logic       psum_bist_men;
  logic       psum_bist_wen;
  logic       psum_bist_ren;
  logic [9:0] psum_bist_addr;
  logic       psum_bist_data;
  logic       psum_bist_compare;
  logic       psum_bist_expect;
  logic [7:0] psum_bist_mismatch;

  // CLOCKS
  acq_clocks u_clocks (
    .core_clk         (core_clk),
    .sample_clk       (sample_clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .core_reset_bit   (core_reset_bit),
    .sample_reset_bit (sample_reset_bit),
    .en_capture       (en_capture),
    .en_mf            (en_mf),
    .en_psum          (en_psum),
    .en_fft           (en_fft),
    .en_peak          (en_peak),
    .en_bist          (en_bist),
    .clk_core         (clk_core),
    .clk_sample       (clk_sample),
    .clk_ring         (clk_ring),
    .clk_capture      (clk_capture),
    .clk_mf           (clk_mf),
    .clk_psum         (clk_psum),
    .clk_fft          (clk_fft),
    .fft_running      (fft_running),
    .clk_peak         (clk_peak),
    .clk_bist         (clk_bist),
    .rst_core_n       (rst_core_n),
    .rst_core_hs_n    (rst_core_hs_n),
    .rst_sample_n     (rst_sample_n),
    .rst_sample_hs_n  (rst_sample_hs_n),
    .rst_ring_n       (rst_ring_n)
  );

  // RING
  acq_ring #(
    .LANES (LANES)
  ) u_ring (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .ring_in           (ring_in),
    .ring_latch        (ring_latch),
    .ring_out          (ring_out),
    .done              (done),
    .frontend_enable   (frontend_enable),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .rst_core_hs_n     (rst_core_hs_n),
    .cmd_valid         (cmd_valid),
    .cmd_code          (cmd_code),
    .cfg_prn           (cfg_prn),
    .cfg_offset        (cfg_offset),
    .cfg_passes        (cfg_passes),
    .cfg_nco           (cfg_nco),
    .core_reset_bit    (core_reset_bit),
    .sample_reset_bit  (sample_reset_bit),
    .sample_reset_core (sample_reset_core),
    .st_state          (st_state),
    .st_snapshot_valid (st_snapshot_valid),
    .st_search_queued  (st_search_queued),
    .st_cmd_refused    (st_cmd_refused),
    .st_pass_count     (st_pass_count),
    .st_bist_pass      (st_bist_pass),
    .st_bist_done      (st_bist_done),
    .st_signature      (st_signature),
    .st_signature_tag  (st_signature_tag),
    .st_pass_cycles    (st_pass_cycles),
    .result_new        (result_new),
    .result_mag        (result_mag),
    .result_offset     (result_offset),
    .result_bin        (result_bin),
    .result_flip       (result_flip),
    .result_valid      (result_valid)
  );

  // SEQUENCER
  // search_start is left open because the peak detector ends a search on its last candidate.
  acq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .cmd_valid         (cmd_valid),
    .cmd_code          (cmd_code),
    .cfg_prn           (cfg_prn),
    .cfg_offset        (cfg_offset),
    .cfg_passes        (cfg_passes),
    .cfg_nco           (cfg_nco),
    .sample_reset_core (sample_reset_core),
    .word_arriving     (word_arriving),
    .capture_started   (capture_started),
    .capture_done      (capture_done),
    .bist_all_done     (bist_all_done),
    .pass_end          (pass_end),
    .en_capture        (en_capture),
    .en_mf             (en_mf),
    .en_psum           (en_psum),
    .en_fft            (en_fft),
    .en_peak           (en_peak),
    .en_bist           (en_bist),
    .st_state          (st_state),
    .st_snapshot_valid (st_snapshot_valid),
    .st_search_queued  (st_search_queued),
    .st_cmd_refused    (st_cmd_refused),
    .st_pass_count     (st_pass_count),
    .st_pass_cycles    (st_pass_cycles),
    .capture_arm       (capture_arm),
    .bist_start        (bist_start),
    .search_abort      (search_abort),
    .peak_abort        (peak_abort),
    .search_start      (),
    .search_active     (search_active),
    .stream_active     (stream_active),
    .mf_pass           (mf_pass),
    .pass_cycle        (pass_cycle),
    .pass_offset       (pass_offset),
    .pass_last         (pass_last),
    .pass_number       (pass_number),
    .search_number     (search_number),
    .seek_start        (seek_start),
    .seek_prn          (seek_prn),
    .seek_offset       (seek_offset),
    .seek_nco          (seek_nco)
  );

  // CAPTURE
  acq_capture u_capture (
    .clk_core          (clk_core),
    .clk_capture       (clk_capture),
    .clk_sample        (clk_sample),
    .rst_core_n        (rst_core_n),
    .rst_core_hs_n     (rst_core_hs_n),
    .rst_sample_n      (rst_sample_n),
    .rst_sample_hs_n   (rst_sample_hs_n),
    .scan_en           (scan_en),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .capture_trigger   (capture_trigger),
    .seq_state         (st_state),
    .capture_arm       (capture_arm),
    .word_arriving     (word_arriving),
    .capture_started   (capture_started),
    .capture_done      (capture_done),
    .stream_active     (stream_active),
    .pass_cycle        (pass_cycle),
    .stream_samples    (stream_samples),
    .bist_en           (cap_bist_en),
    .bist_men          (cap_bist_men),
    .bist_wen          (cap_bist_wen),
    .bist_ren          (cap_bist_ren),
    .bist_addr         (cap_bist_addr),
    .bist_data         (cap_bist_data),
    .bist_compare      (cap_bist_compare),
    .bist_expect       (cap_bist_expect),
    .bist_mismatch     (cap_bist_mismatch)
  );

  // CODE AND MATCHED FILTER
  acq_code #(
    .LANES (LANES)
  ) u_code (
    .clk           (clk_mf),
    .rst_n         (rst_core_n),
    .search_active (search_active),
    .stream_active (stream_active),
    .pass_cycle    (pass_cycle),
    .seek_start    (seek_start),
    .seek_prn      (seek_prn),
    .seek_offset   (seek_offset),
    .seek_nco      (seek_nco),
    .lane_code     (lane_code)
  );

  acq_matched_filter #(
    .LANES (LANES)
  ) u_mf (
    .clk            (clk_mf),
    .rst_n          (rst_core_n),
    .search_active  (search_active),
    .mf_pass        (mf_pass),
    .sub_block_cycle (pass_cycle[4:0]),
    .stream_samples (stream_samples),
    .lane_code      (lane_code),
    .lane_sums      (lane_sums),
    .group_done     (group_done)
  );

  // PARTIAL-SUM STORE
  acq_psum_store #(
    .LANES (LANES)
  ) u_psum (
    .clk               (clk_psum),
    .clk_core          (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .seq_state         (st_state),
    .search_active     (search_active),
    .fft_running       (fft_running),
    .peak_abort        (peak_abort),
    .pass_offset       (pass_offset),
    .pass_last         (pass_last),
    .pass_number       (pass_number),
    .search_number     (search_number),
    .pass_end          (pass_end),
    .st_signature      (st_signature),
    .st_signature_tag  (st_signature_tag),
    .lane_sums         (lane_sums),
    .group_done        (group_done),
    .fft_valid         (psum_fft_valid),
    .fft_first         (psum_fft_first),
    .fft_negate        (psum_fft_negate),
    .fft_re            (psum_fft_re),
    .fft_im            (psum_fft_im),
    .fft_tag           (psum_fft_tag),
    .search_epoch      (search_epoch),
    .bist_en           (psum_bist_en),
    .bist_men          (psum_bist_men),
    .bist_wen          (psum_bist_wen),
    .bist_ren          (psum_bist_ren),
    .bist_addr         (psum_bist_addr),
    .bist_data         (psum_bist_data),
    .bist_compare      (psum_bist_compare),
    .bist_expect       (psum_bist_expect),
    .bist_mismatch     (psum_bist_mismatch)
  );

  // FFT
  acq_fft #(
    .TAG_BITS (TAG_BITS),
    .BANKED   (FFT_BANKED)
  ) u_fft (
    .clk       (clk_fft),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (psum_fft_valid),
    .in_first  (psum_fft_first),
    .in_negate (psum_fft_negate),
    .in_re     (psum_fft_re),
    .in_im     (psum_fft_im),
    .in_tag    (psum_fft_tag),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_last  (fft_last),
    .out_bin   (fft_bin),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_tag   (fft_tag)
  );

  // PEAK DETECTOR
  acq_peak #(
    .LANES    (LANES),
    .OUT_BITS (FFT_BITS),
    .TAG_BITS (TAG_BITS)
  ) u_peak (
    .clk           (clk_peak),
    .rst_n         (rst_core_n),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_last      (fft_last),
    .fft_bin       (fft_bin),
    .fft_re        (fft_re),
    .fft_im        (fft_im),
    .fft_tag       (fft_tag),
    .peak_abort    (peak_abort),
    .search_epoch  (search_epoch),
    .result_new    (result_new),
    .result_mag    (result_mag),
    .result_offset (result_offset),
    .result_bin    (result_bin),
    .result_flip   (result_flip),
    .result_valid  (result_valid)
  );

  // MEMORY BIST
  acq_mbist u_mbist (
    .clk                (clk_bist),
    .rst_n              (rst_core_n),
    .bist_start         (bist_start),
    .bist_abort         (search_abort),
    .cap_bist_en        (cap_bist_en),
    .cap_bist_men       (cap_bist_men),
    .cap_bist_wen       (cap_bist_wen),
    .cap_bist_ren       (cap_bist_ren),
    .cap_bist_addr      (cap_bist_addr),
    .cap_bist_data      (cap_bist_data),
    .cap_bist_compare   (cap_bist_compare),
    .cap_bist_expect    (cap_bist_expect),
    .cap_bist_mismatch  (cap_bist_mismatch),
    .psum_bist_en       (psum_bist_en),
    .psum_bist_men      (psum_bist_men),
    .psum_bist_wen      (psum_bist_wen),
    .psum_bist_ren      (psum_bist_ren),
    .psum_bist_addr     (psum_bist_addr),
    .psum_bist_data     (psum_bist_data),
    .psum_bist_compare  (psum_bist_compare),
    .psum_bist_expect   (psum_bist_expect),
    .psum_bist_mismatch (psum_bist_mismatch),
    .bist_pass          (st_bist_pass),
    .bist_done          (st_bist_done),
    .bist_all_done      (bist_all_done)
  );

  // SCAN
  // The chains are stitched after synthesis, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // CHECKS
  // A four-state simulation releases the reset synchronizers before rst_n first falls, with every
  // register still unknown, so the checks start once the reset has acted.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    wait (rst_core_n === 1'b0);
    reset_seen = 1'b1;
  end

  // The checks run on the FFT clock, which runs in every cycle of a search.
  // The FFT takes the first point of a pass READ_DELAY cycles after the last cycle of its matched-filter
  // pass, one cycle later with the second group of lanes, and gives the first output FFT_LATENCY later.
  localparam int READ_DELAY = 8 + LANES / 8;
  localparam int FFT_LATENCY = 143;

  readout_start : assert property (@(posedge clk_fft) disable iff (rst_core_n !== 1'b1 || !reset_seen)
                    psum_fft_first && (psum_fft_tag[15:11] == 5'd0)
                    |-> $past(mf_pass && (pass_cycle == 12'd4095), READ_DELAY));

  // A result set must be ready a pass and 200 cycles after the last cycle of its last matched-filter pass.
  // At 16 lanes the read-out alone takes the pass, so the bound is checked against the FFT output, which
  // must still give the last frame of the search RESULT_LEAD cycles before the result set.
  localparam int RESULT_LIMIT = 4096 + 200;
  localparam int RESULT_LEAD = RESULT_LIMIT - (READ_DELAY + FFT_LATENCY + 2 * LANES * 128 - 1);

  if (LANES > 8) begin : g_result_check
    result_latency : assert property (@(posedge clk_fft) disable iff (rst_core_n !== 1'b1 || !reset_seen)
                       $rose(result_new)
                       |-> $past(fft_valid && fft_tag[16] && fft_tag[15] && (fft_tag[14:11] == 4'(LANES - 1)),
                                 RESULT_LEAD));
  end

endmodule
