Revision B: the LOW_CUT bit (CONTROL bit 2), its shadow, and its gate on every lane's accumulate path
--- a/rtl/srp.sv
+++ b/rtl/srp.sv
@@ -114,6 +114,7 @@
 
   // shadows
   logic         cfg_grid;
+  logic         cfg_low_cut;
   logic [127:0] cfg_mic_x;
   logic [127:0] cfg_mic_y;
   logic [12:0]  cfg_threshold;
@@ -177,6 +178,7 @@
     .window_ack    (window_ack),
     .window_data   (window_data),
     .cfg_grid      (cfg_grid),
+    .cfg_low_cut   (cfg_low_cut),
     .cfg_mic_x     (cfg_mic_x),
     .cfg_mic_y     (cfg_mic_y),
     .cfg_threshold (cfg_threshold),
@@ -224,6 +226,7 @@
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .cfg_grid     (cfg_grid),
+    .cfg_low_cut  (cfg_low_cut),
     .frame_start  (frame_start),
     .build_done   (build_done),
     .peaks_valid  (peaks_valid),
--- a/rtl/srp_correlator.sv
+++ b/rtl/srp_correlator.sv
@@ -12,6 +12,7 @@
   input  logic         scan_en,
 
   input  logic         cfg_grid,
+  input  logic         cfg_low_cut,
   input  logic         frame_start,
   input  logic         build_done,
   input  logic         peaks_valid,
@@ -277,6 +278,15 @@
     end
   end
 
+  // low cut
+  // A lane takes a bin's term into its term register four cycles after the bin is issued, and
+  // the issue never pauses inside a pair. So while issue_bin is 4 to 7, the lanes form the
+  // terms of bin indices 0 to 3 (bins 4 to 7). The window needs no flop, but it must move
+  // with any change to that pipeline.
+  logic term_cut;
+
+  assign term_cut = cfg_low_cut && issue_bin[6:2] == 5'd1;
+
   // lanes
   logic [31:0] lane_power [LANES];
 
@@ -298,6 +308,7 @@
       .batch_first  (batch_first),
       .batch_last   (batch_last),
       .load_next    (load_next),
+      .term_cut     (term_cut),
       .power        (lane_power[l])
     );
   end
--- a/rtl/srp_lane.sv
+++ b/rtl/srp_lane.sv
@@ -24,6 +24,7 @@
   input  logic        batch_first,
   input  logic        batch_last,
   input  logic        load_next,
+  input  logic        term_cut,
 
   output logic [31:0] power
 );
@@ -326,7 +327,7 @@
   assign term_sum = term_fourth_level[1] + term_fourth_level[0];
 
   always_ff @(posedge clk) begin
-    term <= term_sum[20:0];
+    term <= term_cut ? 21'd0 : term_sum[20:0];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/srp_regs.sv
+++ b/rtl/srp_regs.sv
@@ -30,6 +30,7 @@
   input  logic [31:0]  window_data,
 
   output logic         cfg_grid,
+  output logic         cfg_low_cut,
   output logic [127:0] cfg_mic_x,
   output logic [127:0] cfg_mic_y,
   output logic [12:0]  cfg_threshold,
@@ -61,6 +62,7 @@
   logic        load;
 
   logic        grid;
+  logic        low_cut;
   logic        apply;
   logic [12:0] threshold;
   logic [3:0]  hold;
@@ -130,7 +132,7 @@
     read_value = '0;
     case (cross_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CONTROL: read_value[1:0] = {apply, grid};
+      ADDR_CONTROL: read_value[2:0] = {low_cut, apply, grid};
       ADDR_STATUS: read_value = {3'd0, map_frame, 12'd0, buffer_full, busy, map_ready};
       ADDR_FRAME_COUNT: read_value[15:0] = report_count;
       ADDR_DROP_COUNT: read_value[15:0] = drop_count;
@@ -173,12 +175,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       grid <= 1'b0;
+      low_cut <= 1'b0;
       threshold <= '0;
       hold <= '0;
       window_addr <= '0;
     end else if (write) begin
       if (cross_addr == ADDR_CONTROL) begin
         grid <= cross_wdata[0];
+        low_cut <= cross_wdata[2];
       end
       if (cross_addr == ADDR_TRACK) begin
         threshold <= cross_wdata[12:0];
@@ -214,11 +218,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_grid <= 1'b0;
+      cfg_low_cut <= 1'b0;
       cfg_threshold <= '0;
       cfg_hold <= '0;
       loaded_frame <= '0;
     end else if (load) begin
       cfg_grid <= grid;
+      cfg_low_cut <= low_cut;
       cfg_threshold <= threshold;
       cfg_hold <= hold;
       loaded_frame <= frame_number;
