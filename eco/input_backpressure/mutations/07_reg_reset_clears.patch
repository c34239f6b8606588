Cleared by the clk_reg reset
Top runs: decoder_stall

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -39,7 +39,8 @@
   input  logic [15:0] mon_result_count,
   input  logic [3:0]  decoder_stall,
   input  logic        input_offered,
-  input  logic        input_skid_full
+  input  logic        input_skid_full,
+  input  logic        rst_reg_n = 1'b1
 );
 
   // =================================================================
@@ -413,8 +414,8 @@
   // Input back-pressure is seen in every cycle in which the demapper offers
   // a word while the skid entry is full. A set in the cycle of a clearing
   // write wins, so no back-pressure is lost.
-  always_ff @(posedge clk_core or negedge rst_core_n) begin
-    if (!rst_core_n) begin
+  always_ff @(posedge clk_core or negedge rst_core_n or negedge rst_reg_n) begin
+    if (!rst_core_n || !rst_reg_n) begin
       input_backpressure_seen <= 1'b0;
     end else if (input_offered && input_skid_full) begin
       input_backpressure_seen <= 1'b1;
diff -uN a/rtl/top/stompbox_fec.sv b/rtl/top/stompbox_fec.sv
--- a/rtl/top/stompbox_fec.sv
+++ b/rtl/top/stompbox_fec.sv
@@ -180,7 +180,8 @@
     .mon_result_count    (mon_result_count),
     .decoder_stall       (decoder_stall),
     .input_offered       (dm_valid),
-    .input_skid_full     (input_skid_full)
+    .input_skid_full     (input_skid_full),
+    .rst_reg_n           (reg_reset_n)
   );
 
   // =====================================================================
