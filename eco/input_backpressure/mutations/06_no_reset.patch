Reset left tied off
Top runs: decoder_stall

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -413,10 +413,8 @@
   // Input back-pressure is seen in every cycle in which the demapper offers
   // a word while the skid entry is full. A set in the cycle of a clearing
   // write wins, so no back-pressure is lost.
-  always_ff @(posedge clk_core or negedge rst_core_n) begin
-    if (!rst_core_n) begin
-      input_backpressure_seen <= 1'b0;
-    end else if (input_offered && input_skid_full) begin
+  always_ff @(posedge clk_core) begin
+    if (input_offered && input_skid_full) begin
       input_backpressure_seen <= 1'b1;
     end else if (write_access && access_address == ADDRESS_STATUS && access_wdata[5]) begin
       input_backpressure_seen <= 1'b0;
