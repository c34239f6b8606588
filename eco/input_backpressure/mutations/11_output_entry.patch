Skid flag taken from the output entry
Top runs: workload registers

diff -uN a/rtl/top/input_skid_buffer.sv b/rtl/top/input_skid_buffer.sv
--- a/rtl/top/input_skid_buffer.sv
+++ b/rtl/top/input_skid_buffer.sv
@@ -38,7 +38,7 @@
   assign load_skid   = push & out_valid & !pop;
   assign output_next = skid_valid | push | (out_valid & !pop);
   assign skid_next   = (skid_valid & !pop) | load_skid;
-  assign skid_full   = skid_valid;
+  assign skid_full   = out_valid;
 
   // entry storage
   always_ff @(posedge clk) begin
