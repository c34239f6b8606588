A write clears the counter

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -304,7 +304,7 @@
 
     clock_gate u_gate_counter (
       .clk         (clk_core),
-      .enable      (stall_sample[index] | reset_active),
+      .enable      (stall_sample[index] | reset_active | (write_access & (access_address == 12'h015 + 12'(index)))),
       .test_enable (scan_en),
       .gated_clk   (clk_stall_counter[index])
     );
@@ -312,6 +312,8 @@
     always_ff @(posedge clk_stall_counter[index] or negedge rst_core_n) begin
       if (!rst_core_n) begin
         count <= '0;
+      end else if (write_access & (access_address == 12'h015 + 12'(index))) begin
+        count <= '0;
       end else begin
         count <= count + 32'd1;
       end
