Lane 0 and 1 stall nets swapped

diff -uN a/rtl/top/stompbox_fec.sv b/rtl/top/stompbox_fec.sv
--- a/rtl/top/stompbox_fec.sv
+++ b/rtl/top/stompbox_fec.sv
@@ -137,8 +137,8 @@
   logic [3:0]  decoder_stall;
 
   // decoder stalls, formed at the ports
-  assign decoder_stall[0] = dec0_valid & ~dec0_ready;
-  assign decoder_stall[1] = dec1_valid & ~dec1_ready;
+  assign decoder_stall[0] = dec1_valid & ~dec1_ready;
+  assign decoder_stall[1] = dec0_valid & ~dec0_ready;
   assign decoder_stall[2] = dec2_valid & ~dec2_ready;
   assign decoder_stall[3] = dec3_valid & ~dec3_ready;
 
