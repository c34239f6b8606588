Address decode 0x014 to 0x017

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -62,8 +62,8 @@
   localparam logic [11:0] ADDRESS_MONITOR_SETTLE  = 12'h012;
   localparam logic [11:0] ADDRESS_MONITOR_WINDOW  = 12'h013;
   localparam logic [11:0] ADDRESS_MONITOR_RESULT  = 12'h014;
-  localparam logic [11:0] ADDRESS_DECODER_STALL0  = 12'h015;
-  localparam logic [11:0] ADDRESS_DECODER_STALL3  = 12'h018;
+  localparam logic [11:0] ADDRESS_DECODER_STALL0  = 12'h014;
+  localparam logic [11:0] ADDRESS_DECODER_STALL3  = 12'h017;
 
   localparam logic [31:0] IDENTIFIER              = 32'h5BFE_C001;
 
