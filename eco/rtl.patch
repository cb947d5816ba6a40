Release 1.2: BURST register at 0x0009, burst end by LENGTH, ID version 2

diff -ru a/rtl/corydon_nle.sv b/rtl/corydon_nle.sv
--- a/rtl/corydon_nle.sv	2026-12-23 22:23:22.922242070 +0000
+++ b/rtl/corydon_nle.sv	2026-12-23 22:23:35.342960011 +0000
@@ -76,6 +76,7 @@
 
   // Ingress capture and burst buffers
   logic         arm;
+  logic [7:0]   burst_length;
   logic         capture_open;
   logic         burst_end;
   logic [8:0]   burst_beats;
@@ -97,6 +98,7 @@
     .ing_last     (ing_last),
     .ing_data     (ing_data),
     .arm          (arm),
+    .burst_length (burst_length),
     .capture_open (capture_open),
     .burst_end    (burst_end),
     .burst_beats  (burst_beats),
@@ -167,6 +169,7 @@
     .cmd_done     (cmd_done),
     .cmd_rdata    (cmd_rdata),
     .arm          (arm),
+    .burst_length (burst_length),
     .capture_open (capture_open),
     .burst_end    (burst_end),
     .burst_beats  (burst_beats),
diff -ru a/rtl/nle_ingress.sv b/rtl/nle_ingress.sv
--- a/rtl/nle_ingress.sv	2026-12-23 22:23:22.922518664 +0000
+++ b/rtl/nle_ingress.sv	2026-12-23 22:23:23.041210746 +0000
@@ -11,6 +11,7 @@
   input  logic [159:0] ing_data,
 
   input  logic         arm,
+  input  logic [7:0]   burst_length,
   output logic         capture_open,
   output logic         burst_end,
   output logic [8:0]   burst_beats,
@@ -63,9 +64,23 @@
   logic       beat_drop;
   logic       burst_done;
 
+  logic [7:0] length_copy;
+  logic [7:0] length_limit;
+
   assign beat_accept = beat_valid & beat_open;
   assign beat_drop = beat_valid & ~beat_open;
-  assign burst_done = beat_accept & (beat_last | (beat_count == 8'd255));
+  assign length_limit = (beat_count == 8'd0) ? burst_length : length_copy;
+  assign burst_done = beat_accept & (beat_last | (beat_count == length_limit));
+
+  // Hold the length of the running burst
+  // Beat 0 is judged by the register itself, and the later beats by this
+  // copy, so a register write during capture applies from the next burst.
+  always_ff @(posedge capture_clk) begin
+    if (rst)
+      length_copy <= 8'hff;
+    else if (beat_accept && beat_count == 8'd0)
+      length_copy <= burst_length;
+  end
 
   // The beat behind the one that ends a burst is already in the capture
   // registers, so beat_open drops with the end and that beat is dropped.
diff -ru a/rtl/nle_regmap.sv b/rtl/nle_regmap.sv
--- a/rtl/nle_regmap.sv	2026-12-23 22:23:22.922688389 +0000
+++ b/rtl/nle_regmap.sv	2026-12-23 22:23:23.041035920 +0000
@@ -29,6 +29,7 @@
 
   output logic                             ctrl_enable,
   output logic                             ctrl_accumulate,
+  output logic [7:0]                       burst_length,
   output logic                             window_conflict,
   output logic                             result_overrun,
   output logic                             window_active,
@@ -50,7 +51,7 @@
   localparam int ENTRIES = (TERMS + LANES - 1) / LANES;
   localparam int MACROS = (LANES + 1) / 2;
   localparam int LANE_W = $clog2(LANES);
-  localparam logic [31:0] ID_VALUE = {16'h4e4c, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4e4c, 8'h02, 8'(LANES)};
 
   typedef enum logic [2:0] {
     KIND_NONE,
@@ -71,7 +72,7 @@
     decode_kind = KIND_NONE;
     decode_term = cmd_addr[7:0];
     decode_pol = cmd_addr[1];
-    if (cmd_addr[15:4] == 12'h000 && cmd_addr[3:0] <= 4'd8)
+    if (cmd_addr[15:4] == 12'h000 && cmd_addr[3:0] <= 4'd9)
       decode_kind = KIND_REG;
     if (cmd_addr[15:9] == 7'h08) begin
       decode_kind = KIND_COEF;
@@ -228,6 +229,7 @@
     if (rst) begin
       ctrl_enable <= 1'b0;
       ctrl_accumulate <= 1'b0;
+      burst_length <= 8'hff;
       window_conflict <= 1'b0;
       result_overrun <= 1'b0;
       drop_clear <= 1'b0;
@@ -236,6 +238,8 @@
         ctrl_enable <= cmd_wdata[0];
         ctrl_accumulate <= cmd_wdata[1];
       end
+      if (reg_write && access_reg == 4'd9)
+        burst_length <= cmd_wdata[7:0];
       window_conflict <= (window_conflict & ~conflict_clear) | conflict_set;
       result_overrun <= (result_overrun & ~overrun_clear) | overrun_set;
       drop_clear <= reg_write & (access_reg == 4'd3);
@@ -256,6 +260,7 @@
       4'd6: reg_value = {24'd0, last_est_power[39:32]};
       4'd7: reg_value = last_res_power[31:0];
       4'd8: reg_value = {24'd0, last_res_power[39:32]};
+      4'd9: reg_value = {24'd0, burst_length};
       default: reg_value = '0;
     endcase
   end
diff -ru a/rtl/nle_sequencer.sv b/rtl/nle_sequencer.sv
--- a/rtl/nle_sequencer.sv	2026-12-23 22:23:22.922791138 +0000
+++ b/rtl/nle_sequencer.sv	2026-12-23 22:23:35.342787013 +0000
@@ -17,6 +17,7 @@
   output logic [31:0]                      cmd_rdata,
 
   output logic                             arm,
+  output logic [7:0]                       burst_length,
   input  logic                             capture_open,
   input  logic                             burst_end,
   input  logic [8:0]                       burst_beats,
@@ -129,6 +130,7 @@
     .overrun_set     (overrun_set),
     .ctrl_enable     (ctrl_enable),
     .ctrl_accumulate (ctrl_accumulate),
+    .burst_length    (burst_length),
     .window_conflict (window_conflict),
     .result_overrun  (result_overrun),
     .window_active   (window_active),
