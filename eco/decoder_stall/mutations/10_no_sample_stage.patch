Stall sample skipped (count one cycle early)

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -304,7 +304,7 @@
 
     clock_gate u_gate_counter (
       .clk         (clk_core),
-      .enable      (stall_sample[index] | reset_active),
+      .enable      (decoder_stall[index] | reset_active),
       .test_enable (scan_en),
       .gated_clk   (clk_stall_counter[index])
     );
