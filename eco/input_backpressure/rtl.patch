diff -ruN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -37,7 +37,9 @@
   input  logic        mon_busy,
   input  logic        mon_result_valid,
   input  logic [15:0] mon_result_count,
-  input  logic [3:0]  decoder_stall
+  input  logic [3:0]  decoder_stall,
+  input  logic        input_offered,
+  input  logic        input_skid_full
 );
 
   // =================================================================
@@ -65,7 +67,7 @@
   localparam logic [11:0] ADDRESS_DECODER_STALL0  = 12'h015;
   localparam logic [11:0] ADDRESS_DECODER_STALL3  = 12'h018;
 
-  localparam logic [31:0] IDENTIFIER              = 32'h5BFE_C001;
+  localparam logic [31:0] IDENTIFIER              = 32'h5BFE_C002;
 
   // =================================================================
   // Access decode
@@ -325,6 +327,7 @@
   // =================================================================
 
   logic        map_refused_sticky;
+  logic        input_backpressure_seen;
   logic [31:0] status_word;
   logic [31:0] register_word;
   logic        register_done;
@@ -341,7 +344,7 @@
     .revision (revision)
   );
 
-  assign status_word = {27'd0, mon_result_valid, mon_busy, map_refused_sticky, active_bank, switch_pending};
+  assign status_word = {26'd0, input_backpressure_seen, mon_result_valid, mon_busy, map_refused_sticky, active_bank, switch_pending};
 
   always_comb begin
     register_word = 32'd0;
@@ -407,6 +410,19 @@
     end
   end
 
+  // Input back-pressure is seen in every cycle in which the demapper offers
+  // a word while the skid entry is full. A set in the cycle of a clearing
+  // write wins, so no back-pressure is lost.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      input_backpressure_seen <= 1'b0;
+    end else if (input_offered && input_skid_full) begin
+      input_backpressure_seen <= 1'b1;
+    end else if (write_access && access_address == ADDRESS_STATUS && access_wdata[5]) begin
+      input_backpressure_seen <= 1'b0;
+    end
+  end
+
   // =================================================================
   // Map banks
   // =================================================================
@@ -542,12 +558,12 @@
   // Each bit has a tie-high and a tie-low cell. The bit's net stands on the
   // cell of its present value and the other cell's output is left open, so
   // that a change in metal alone moves the bit to the other cell of its
-  // pair. Present value 0x01.
+  // pair. Present value 0x02.
   /* verilator lint_off PINCONNECTEMPTY */
-  sg13g2_tiehi u_bit0_high (.L_HI(revision[0]));
-  sg13g2_tielo u_bit0_low  (.L_LO());
-  sg13g2_tiehi u_bit1_high (.L_HI());
-  sg13g2_tielo u_bit1_low  (.L_LO(revision[1]));
+  sg13g2_tiehi u_bit0_high (.L_HI());
+  sg13g2_tielo u_bit0_low  (.L_LO(revision[0]));
+  sg13g2_tiehi u_bit1_high (.L_HI(revision[1]));
+  sg13g2_tielo u_bit1_low  (.L_LO());
   sg13g2_tiehi u_bit2_high (.L_HI());
   sg13g2_tielo u_bit2_low  (.L_LO(revision[2]));
   sg13g2_tiehi u_bit3_high (.L_HI());
diff -ruN a/rtl/top/input_skid_buffer.sv b/rtl/top/input_skid_buffer.sv
--- a/rtl/top/input_skid_buffer.sv
+++ b/rtl/top/input_skid_buffer.sv
@@ -16,7 +16,8 @@
 
   input  logic             advance,
   output logic             out_valid,
-  output logic [WIDTH-1:0] out_data
+  output logic [WIDTH-1:0] out_data,
+  output logic             skid_full
 );
 
   // The output entry is read straight from its register, because its word
@@ -37,6 +38,7 @@
   assign load_skid   = push & out_valid & !pop;
   assign output_next = skid_valid | push | (out_valid & !pop);
   assign skid_next   = (skid_valid & !pop) | load_skid;
+  assign skid_full   = skid_valid;
 
   // entry storage
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/stompbox_fec.sv b/rtl/top/stompbox_fec.sv
--- a/rtl/top/stompbox_fec.sv
+++ b/rtl/top/stompbox_fec.sv
@@ -135,6 +135,7 @@
   logic        mon_result_valid;
   logic [15:0] mon_result_count;
   logic [3:0]  decoder_stall;
+  logic        input_skid_full;
 
   // decoder stalls, formed at the ports
   assign decoder_stall[0] = dec0_valid & ~dec0_ready;
@@ -177,7 +178,9 @@
     .mon_busy            (mon_busy),
     .mon_result_valid    (mon_result_valid),
     .mon_result_count    (mon_result_count),
-    .decoder_stall       (decoder_stall)
+    .decoder_stall       (decoder_stall),
+    .input_offered       (dm_valid),
+    .input_skid_full     (input_skid_full)
   );
 
   // =====================================================================
@@ -237,7 +240,8 @@
     .in_ready    (dm_ready),
     .advance     (advance),
     .out_valid   (input_valid),
-    .out_data    (input_word)
+    .out_data    (input_word),
+    .skid_full   (input_skid_full)
   );
 
   // =====================================================================
