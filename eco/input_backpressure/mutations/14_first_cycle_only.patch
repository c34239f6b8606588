Set only in the first cycle of back-pressure
Top runs: decoder_stall ready_drops

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -328,6 +328,7 @@
 
   logic        map_refused_sticky;
   logic        input_backpressure_seen;
+  logic        input_backpressure_previous;
   logic [31:0] status_word;
   logic [31:0] register_word;
   logic        register_done;
@@ -415,8 +416,16 @@
   // write wins, so no back-pressure is lost.
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
+      input_backpressure_previous <= 1'b0;
+    end else begin
+      input_backpressure_previous <= input_offered && input_skid_full;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
       input_backpressure_seen <= 1'b0;
-    end else if (input_offered && input_skid_full) begin
+    end else if (input_offered && input_skid_full && !input_backpressure_previous) begin
       input_backpressure_seen <= 1'b1;
     end else if (write_access && access_address == ADDRESS_STATUS && access_wdata[5]) begin
       input_backpressure_seen <= 1'b0;
