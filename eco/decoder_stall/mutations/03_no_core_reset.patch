Counter not cleared by the core reset

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -304,17 +304,13 @@
 
     clock_gate u_gate_counter (
       .clk         (clk_core),
-      .enable      (stall_sample[index] | reset_active),
+      .enable      (stall_sample[index]),
       .test_enable (scan_en),
       .gated_clk   (clk_stall_counter[index])
     );
 
-    always_ff @(posedge clk_stall_counter[index] or negedge rst_core_n) begin
-      if (!rst_core_n) begin
-        count <= '0;
-      end else begin
-        count <= count + 32'd1;
-      end
+    always_ff @(posedge clk_stall_counter[index]) begin
+      count <= count + 32'd1;
     end
 
     assign stall_count[index] = count;
