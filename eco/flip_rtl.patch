--- a/rtl/acq_core.sv
+++ b/rtl/acq_core.sv
@@ -45,6 +45,7 @@ module acq_core #(
   logic        cmd_valid;
   logic [3:0]  cmd_code;
   logic [5:0]  cfg_prn;
+  logic [6:0]  cfg_flip;
   logic [10:0] cfg_offset;
   logic [8:0]  cfg_passes;
   logic [31:0] cfg_nco;
@@ -85,6 +86,7 @@ module acq_core #(
   logic [11:0] pass_cycle;
   logic [10:0] pass_offset;
   logic        pass_last;
+  logic [6:0]  pass_flip;
   logic [8:0]  pass_number;
   logic [3:0]  search_number;
   logic        pass_end;
@@ -196,6 +198,7 @@ module acq_core #(
     .cfg_offset        (cfg_offset),
     .cfg_passes        (cfg_passes),
     .cfg_nco           (cfg_nco),
+    .cfg_flip          (cfg_flip),
     .core_reset_bit    (core_reset_bit),
     .sample_reset_bit  (sample_reset_bit),
     .sample_reset_core (sample_reset_core),
@@ -230,6 +233,7 @@ module acq_core #(
     .cfg_offset        (cfg_offset),
     .cfg_passes        (cfg_passes),
     .cfg_nco           (cfg_nco),
+    .cfg_flip          (cfg_flip),
     .sample_reset_core (sample_reset_core),
     .word_arriving     (word_arriving),
     .capture_started   (capture_started),
@@ -259,6 +263,7 @@ module acq_core #(
     .pass_cycle        (pass_cycle),
     .pass_offset       (pass_offset),
     .pass_last         (pass_last),
+    .pass_flip         (pass_flip),
     .pass_number       (pass_number),
     .search_number     (search_number),
     .seek_start        (seek_start),
@@ -343,6 +348,7 @@ module acq_core #(
     .peak_abort        (peak_abort),
     .pass_offset       (pass_offset),
     .pass_last         (pass_last),
+    .pass_flip         (pass_flip),
     .pass_number       (pass_number),
     .search_number     (search_number),
     .pass_end          (pass_end),
--- a/rtl/acq_psum_store.sv
+++ b/rtl/acq_psum_store.sv
@@ -14,6 +14,7 @@ module acq_psum_store #(
   input  logic                peak_abort,
   input  logic [10:0]         pass_offset,
   input  logic                pass_last,
+  input  logic [6:0]          pass_flip,
   input  logic [8:0]          pass_number,
   input  logic [3:0]          search_number,
   output logic                pass_end,
@@ -123,6 +124,7 @@ module acq_psum_store #(
   // PASS ATTRIBUTES
   logic [10:0] buffer_offset [2];
   logic        buffer_last [2];
+  logic [6:0]  buffer_flip [2];
   logic [12:0] buffer_tag [2];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -130,11 +132,13 @@ module acq_psum_store #(
       for (int b = 0; b < 2; b++) begin
         buffer_offset[b] <= '0;
         buffer_last[b] <= 1'b0;
+        buffer_flip[b] <= 7'd64;
         buffer_tag[b] <= '0;
       end
     end else if (write_valid & write_first) begin
       buffer_offset[write_buffer] <= pass_offset;
       buffer_last[write_buffer] <= pass_last;
+      buffer_flip[write_buffer] <= pass_flip;
       buffer_tag[write_buffer] <= {search_number, pass_number};
     end
   end
@@ -219,12 +223,14 @@ module acq_psum_store #(
   logic [1:0]           stage_bank [3];
   logic [LANE_BITS-1:0] stage_lane [3];
   logic [6:0]           stage_sub_block [3];
+  logic                 stage_negate;      // compare for the FFT input register, a stage ahead
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_valid <= '0;
       stage_buffer <= '0;
       stage_flip <= '0;
+      stage_negate <= 1'b0;
       for (int i = 0; i < 3; i++) begin
         stage_bank[i] <= '0;
         stage_lane[i] <= '0;
@@ -236,6 +242,7 @@ module acq_psum_store #(
       stage_valid <= {stage_valid[1:0], read_active};
       stage_buffer <= {stage_buffer[1:0], read_buffer};
       stage_flip <= {stage_flip[1:0], read_flip};
+      stage_negate <= stage_flip[1] & (stage_sub_block[1] >= buffer_flip[stage_buffer[1]]);
       stage_bank[0] <= read_bank;
       stage_lane[0] <= read_lane;
       stage_sub_block[0] <= read_sub_block;
@@ -292,7 +299,7 @@ module acq_psum_store #(
     end else if (stage_valid[2] & search_active) begin
       fft_valid <= 1'b1;
       fft_first <= (stage_sub_block[2] == 7'd0);
-      fft_negate <= stage_flip[2] & stage_sub_block[2][6];
+      fft_negate <= stage_negate;
       fft_re <= read_half[23:12];
       fft_im <= read_half[11:0];
       fft_tag <= {search_epoch, buffer_last[stage_buffer[2]], stage_flip[2], 4'(stage_lane[2]),
--- a/rtl/acq_ring.sv
+++ b/rtl/acq_ring.sv
@@ -21,6 +21,7 @@ module acq_ring #(
   output logic [10:0]   cfg_offset,
   output logic [8:0]    cfg_passes,
   output logic [31:0]   cfg_nco,
+  output logic [6:0]    cfg_flip,
   output logic          core_reset_bit,
   output logic          sample_reset_bit,
   output logic          sample_reset_core,
@@ -53,6 +54,7 @@ module acq_ring #(
   localparam logic [6:0] ADDR_SEARCH_PASSES = 7'h04;
   localparam logic [6:0] ADDR_CODE_NCO = 7'h05;
   localparam logic [6:0] ADDR_COMMAND = 7'h06;
+  localparam logic [6:0] ADDR_SEARCH_FLIP = 7'h07;
   localparam logic [6:0] ADDR_STATUS = 7'h08;
   localparam logic [6:0] ADDR_BIST = 7'h09;
   localparam logic [6:0] ADDR_SIGNATURE = 7'h0A;
@@ -66,7 +68,7 @@ module acq_ring #(
   localparam logic [3:0] CMD_RELEASE = 4'd5;
   localparam logic [3:0] CMD_CLEAR_FLAGS = 4'd6;
 
-  localparam logic [31:0] ID_VALUE = {16'hBA0C, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hBA0C, 8'h02, 8'(LANES)};
   localparam logic [8:0] PASSES_RESET = 9'(2048 / LANES);
 
   // RING DOMAIN REGISTERS
@@ -76,6 +78,7 @@ module acq_ring #(
   logic [10:0] search_offset;
   logic [8:0]  search_passes;
   logic [31:0] code_nco;
+  logic [6:0]  search_flip;               // first sub-block that the flipped transform negates
   logic [3:0]  command;
   logic        cmd_request;               // toggles once per command sent
   logic        cmd_ack;
@@ -157,6 +160,7 @@ module acq_ring #(
       ADDR_SEARCH_OFFSET: read_data = {21'd0, search_offset};
       ADDR_SEARCH_PASSES: read_data = {23'd0, search_passes};
       ADDR_CODE_NCO:      read_data = code_nco;
+      ADDR_SEARCH_FLIP:   read_data = {25'd0, search_flip};
       ADDR_STATUS: begin
         read_data[2:0] = copy_state;
         read_data[3] = copy_snapshot_valid;
@@ -211,7 +215,8 @@ module acq_ring #(
                                             | ((command_for_core | (frame_code == CMD_CLEAR_FLAGS)) & command_outstanding));
   assign command_send = command_write & ~command_refused & (command_for_core | ((frame_code == CMD_CLEAR_FLAGS) & ~control[0]));
 
-  assign config_write = latch_write & ((frame_address == ADDR_SEARCH_PRN) | (frame_address == ADDR_SEARCH_OFFSET) | (frame_address == ADDR_SEARCH_PASSES) | (frame_address == ADDR_CODE_NCO));
+  assign config_write = latch_write & ((frame_address == ADDR_SEARCH_PRN) | (frame_address == ADDR_SEARCH_OFFSET) | (frame_address == ADDR_SEARCH_PASSES) | (frame_address == ADDR_CODE_NCO)
+                        | (frame_address == ADDR_SEARCH_FLIP));
   assign config_refused = config_write & command_outstanding;
 
   assign release_now = command_write & (frame_code == CMD_RELEASE);
@@ -243,6 +248,7 @@ module acq_ring #(
       search_offset <= '0;
       search_passes <= PASSES_RESET;
       code_nco <= 32'h3FF00000;
+      search_flip <= 7'd64;
     end else if (config_write & ~command_outstanding) begin
       if (frame_address == ADDR_SEARCH_PRN) begin
         search_prn <= frame_data[5:0];
@@ -256,6 +262,9 @@ module acq_ring #(
       if (frame_address == ADDR_CODE_NCO) begin
         code_nco <= frame_data;
       end
+      if (frame_address == ADDR_SEARCH_FLIP) begin
+        search_flip <= frame_data[6:0];
+      end
     end
   end
 
@@ -409,6 +418,7 @@ module acq_ring #(
   assign cfg_offset = search_offset;
   assign cfg_passes = search_passes;
   assign cfg_nco = code_nco;
+  assign cfg_flip = search_flip;
 
   acq_sync u_sync_sample_reset (
     .clk   (clk_core),
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -12,6 +12,7 @@ module acq_sequencer #(
   input  logic [10:0] cfg_offset,
   input  logic [8:0]  cfg_passes,
   input  logic [31:0] cfg_nco,
+  input  logic [6:0]  cfg_flip,
   input  logic        sample_reset_core,
 
   // unit events
@@ -51,6 +52,7 @@ module acq_sequencer #(
   output logic [11:0] pass_cycle,
   output logic [10:0] pass_offset,
   output logic        pass_last,
+  output logic [6:0]  pass_flip,
   output logic [8:0]  pass_number,
   output logic [3:0]  search_number,
 
@@ -100,11 +102,13 @@ module acq_sequencer #(
   logic [5:0]  run_prn;
   logic [8:0]  run_passes;
   logic [31:0] run_nco;
+  logic [6:0]  run_flip;
   logic        queued;
   logic [5:0]  queue_prn;
   logic [10:0] queue_first;
   logic [8:0]  queue_passes;
   logic [31:0] queue_nco;
+  logic [6:0]  queue_flip;
 
   // timeline
   logic [11:0] cycle;
@@ -161,7 +165,7 @@ module acq_sequencer #(
   assign cmd_clear = cmd_valid & (cmd_code == CMD_CLEAR_FLAGS);
 
   assign search_valid = (cfg_prn >= 6'd1) & (cfg_prn <= 6'd32) & (cfg_passes >= 9'd1)
-                        & (cfg_passes <= 9'(MAX_PASSES));
+                        & (cfg_passes <= 9'(MAX_PASSES)) & (cfg_flip != 7'd0);
 
   logic pass_free;
   logic take_arm;
@@ -275,17 +279,20 @@ module acq_sequencer #(
       run_prn <= 6'd1;
       run_passes <= 9'd1;
       run_nco <= '0;
+      run_flip <= 7'd64;
       queued <= 1'b0;
       queue_prn <= 6'd1;
       queue_first <= '0;
       queue_passes <= 9'd1;
       queue_nco <= '0;
+      queue_flip <= 7'd64;
     end else if (end_search) begin
       queued <= 1'b0;
     end else if (take_search) begin
       run_prn <= cfg_prn;
       run_passes <= cfg_passes;
       run_nco <= cfg_nco;
+      run_flip <= cfg_flip;
     end else begin
       if (take_queue) begin
         queued <= 1'b1;
@@ -293,12 +300,14 @@ module acq_sequencer #(
         queue_first <= cfg_offset;
         queue_passes <= cfg_passes;
         queue_nco <= cfg_nco;
+        queue_flip <= cfg_flip;
       end
       if (timeline_end & ~more_passes & ~lead_in & queued) begin
         queued <= 1'b0;
         run_prn <= queue_prn;
         run_passes <= queue_passes;
         run_nco <= queue_nco;
+        run_flip <= queue_flip;
       end
     end
   end
@@ -463,6 +472,7 @@ module acq_sequencer #(
   assign pass_cycle = cycle;
   assign pass_offset = offset[10:0];
   assign pass_last = ~more_passes;
+  assign pass_flip = run_flip;
   assign pass_number = pass_index;
   assign search_number = search_id;
 
