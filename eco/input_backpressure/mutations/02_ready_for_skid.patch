Skid entry replaced by the inverse of dm_ready
Top runs: resets

diff -uN a/rtl/top/stompbox_fec.sv b/rtl/top/stompbox_fec.sv
--- a/rtl/top/stompbox_fec.sv
+++ b/rtl/top/stompbox_fec.sv
@@ -180,7 +180,7 @@
     .mon_result_count    (mon_result_count),
     .decoder_stall       (decoder_stall),
     .input_offered       (dm_valid),
-    .input_skid_full     (input_skid_full)
+    .input_skid_full     (~dm_ready)
   );
 
   // =====================================================================
