diff -ruN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -36,7 +36,8 @@
   output logic [15:0] mon_window,
   input  logic        mon_busy,
   input  logic        mon_result_valid,
-  input  logic [15:0] mon_result_count
+  input  logic [15:0] mon_result_count,
+  input  logic [3:0]  decoder_stall
 );
 
   // =================================================================
@@ -61,6 +62,8 @@
   localparam logic [11:0] ADDRESS_MONITOR_SETTLE  = 12'h012;
   localparam logic [11:0] ADDRESS_MONITOR_WINDOW  = 12'h013;
   localparam logic [11:0] ADDRESS_MONITOR_RESULT  = 12'h014;
+  localparam logic [11:0] ADDRESS_DECODER_STALL0  = 12'h015;
+  localparam logic [11:0] ADDRESS_DECODER_STALL3  = 12'h018;
 
   localparam logic [31:0] IDENTIFIER              = 32'h5BFE_C001;
 
@@ -281,6 +284,43 @@
   end
 
   // =================================================================
+  // Decoder stall counters
+  // =================================================================
+
+  logic [3:0]  stall_sample;
+  logic [3:0]  clk_stall_counter;
+  logic [31:0] stall_count [4];
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      stall_sample <= '0;
+    end else begin
+      stall_sample <= decoder_stall;
+    end
+  end
+
+  for (genvar index = 0; index < 4; index++) begin : g_stall_counter
+    logic [31:0] count;
+
+    clock_gate u_gate_counter (
+      .clk         (clk_core),
+      .enable      (stall_sample[index] | reset_active),
+      .test_enable (scan_en),
+      .gated_clk   (clk_stall_counter[index])
+    );
+
+    always_ff @(posedge clk_stall_counter[index] or negedge rst_core_n) begin
+      if (!rst_core_n) begin
+        count <= '0;
+      end else begin
+        count <= count + 32'd1;
+      end
+    end
+
+    assign stall_count[index] = count;
+  end
+
+  // =================================================================
   // Status and register reads
   // =================================================================
 
@@ -289,6 +329,9 @@
   logic [31:0] register_word;
   logic        register_done;
   logic [31:0] register_read_data;
+  logic        stall_address;
+  logic [1:0]  stall_index;
+  logic [31:0] stall_read_data;
 
   assign status_word = {27'd0, mon_result_valid, mon_busy, map_refused_sticky, active_bank, switch_pending};
 
@@ -319,6 +362,20 @@
     end
   end
 
+  // The stall counters are read through a register of their own, which
+  // holds 0 after any other access. register_read_data reads 0 at their
+  // addresses, so the two are ORed.
+  assign stall_address = (access_address >= ADDRESS_DECODER_STALL0) & (access_address <= ADDRESS_DECODER_STALL3);
+  assign stall_index   = 2'(access_address - ADDRESS_DECODER_STALL0);
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      stall_read_data <= '0;
+    end else if (access_valid) begin
+      stall_read_data <= read_access & stall_address ? stall_count[stall_index] : 32'd0;
+    end
+  end
+
   // Register accesses and refused map accesses end in the next cycle.
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -459,6 +516,6 @@
   // =================================================================
 
   assign access_done  = register_done | map_done;
-  assign access_rdata = map_done & ~access_we ? bank_capture[map_bank] : register_read_data;
+  assign access_rdata = map_done & ~access_we ? bank_capture[map_bank] : register_read_data | stall_read_data;
 
 endmodule
diff -ruN a/rtl/top/stompbox_fec.sv b/rtl/top/stompbox_fec.sv
--- a/rtl/top/stompbox_fec.sv
+++ b/rtl/top/stompbox_fec.sv
@@ -134,6 +134,13 @@
   logic        mon_busy;
   logic        mon_result_valid;
   logic [15:0] mon_result_count;
+  logic [3:0]  decoder_stall;
+
+  // decoder stalls, formed at the ports
+  assign decoder_stall[0] = dec0_valid & ~dec0_ready;
+  assign decoder_stall[1] = dec1_valid & ~dec1_ready;
+  assign decoder_stall[2] = dec2_valid & ~dec2_ready;
+  assign decoder_stall[3] = dec3_valid & ~dec3_ready;
 
   control_registers u_registers (
     .clk_core            (clk_core),
@@ -169,7 +176,8 @@
     .mon_window          (mon_window),
     .mon_busy            (mon_busy),
     .mon_result_valid    (mon_result_valid),
-    .mon_result_count    (mon_result_count)
+    .mon_result_count    (mon_result_count),
+    .decoder_stall       (decoder_stall)
   );
 
   // =====================================================================
