Read register not cleared by other accesses

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -371,8 +371,8 @@
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       stall_read_data <= '0;
-    end else if (access_valid) begin
-      stall_read_data <= read_access & stall_address ? stall_count[stall_index] : 32'd0;
+    end else if (read_access & stall_address) begin
+      stall_read_data <= stall_count[stall_index];
     end
   end
 
