Revision left at 0x01
Top runs: registers resets

diff -uN a/rtl/top/control_registers.sv b/rtl/top/control_registers.sv
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -560,10 +560,10 @@
   // that a change in metal alone moves the bit to the other cell of its
   // pair. Present value 0x02.
   /* verilator lint_off PINCONNECTEMPTY */
-  sg13g2_tiehi u_bit0_high (.L_HI());
-  sg13g2_tielo u_bit0_low  (.L_LO(revision[0]));
-  sg13g2_tiehi u_bit1_high (.L_HI(revision[1]));
-  sg13g2_tielo u_bit1_low  (.L_LO());
+  sg13g2_tiehi u_bit0_high (.L_HI(revision[0]));
+  sg13g2_tielo u_bit0_low  (.L_LO());
+  sg13g2_tiehi u_bit1_high (.L_HI());
+  sg13g2_tielo u_bit1_low  (.L_LO(revision[1]));
   sg13g2_tiehi u_bit2_high (.L_HI());
   sg13g2_tielo u_bit2_low  (.L_LO(revision[2]));
   sg13g2_tiehi u_bit3_high (.L_HI());
