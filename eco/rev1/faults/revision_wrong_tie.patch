deliberate test bug: METAL_REV bit 2 is driven by a tie-high cell instead of a tie-low.
INFO then reads 00000054 instead of 00000014, as it would after a metal change made on the
wrong bit.

diff -ruN a/build/rev1/src/rtl/axi_registers.sv b/build/rev1/src/rtl/axi_registers.sv
--- a/build/rev1/src/rtl/axi_registers.sv
+++ b/build/rev1/src/rtl/axi_registers.sv
@@ -352,7 +352,7 @@
 
   for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
     revision_tie #(
-      .VALUE (METAL_REV[bit_index])
+      .VALUE (METAL_REV[bit_index] ^ (bit_index == 2))
     ) u_bit (
       .level (metal_rev[bit_index])
     );
