Counter cleared by rst_reg_n

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -37,7 +37,8 @@
   input  logic        mon_busy,
   input  logic        mon_result_valid,
   input  logic [15:0] mon_result_count,
-  input  logic [3:0]  decoder_stall
+  input  logic [3:0]  decoder_stall,
+  input  logic        rst_reg_n
 );
 
   // =================================================================
@@ -309,8 +310,8 @@
       .gated_clk   (clk_stall_counter[index])
     );
 
-    always_ff @(posedge clk_stall_counter[index] or negedge rst_core_n) begin
-      if (!rst_core_n) begin
+    always_ff @(posedge clk_stall_counter[index] or negedge rst_core_n or negedge rst_reg_n) begin
+      if (!rst_core_n || !rst_reg_n) begin
         count <= '0;
       end else begin
         count <= count + 32'd1;
diff -uN a/rtl/top/stompbox_fec.sv b/rtl/top/stompbox_fec.sv
--- a/rtl/top/stompbox_fec.sv
+++ b/rtl/top/stompbox_fec.sv
@@ -177,7 +177,8 @@
     .mon_busy            (mon_busy),
     .mon_result_valid    (mon_result_valid),
     .mon_result_count    (mon_result_count),
-    .decoder_stall       (decoder_stall)
+    .decoder_stall       (decoder_stall),
+    .rst_reg_n           (reg_reset_n)
   );
 
   // =====================================================================
