Set term removed
Top runs: decoder_stall ready_drops

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -416,8 +416,6 @@
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       input_backpressure_seen <= 1'b0;
-    end else if (input_offered && input_skid_full) begin
-      input_backpressure_seen <= 1'b1;
     end else if (write_access && access_address == ADDRESS_STATUS && access_wdata[5]) begin
       input_backpressure_seen <= 1'b0;
     end
