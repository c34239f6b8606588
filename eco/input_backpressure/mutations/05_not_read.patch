Read term removed
Top runs: decoder_stall ready_drops

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -344,7 +344,7 @@
     .revision (revision)
   );
 
-  assign status_word = {26'd0, input_backpressure_seen, mon_result_valid, mon_busy, map_refused_sticky, active_bank, switch_pending};
+  assign status_word = {26'd0, 1'b0, mon_result_valid, mon_busy, map_refused_sticky, active_bank, switch_pending};
 
   always_comb begin
     register_word = 32'd0;
