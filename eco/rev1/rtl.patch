diff -ruN a/rtl/axi_registers.sv b/rtl/axi_registers.sv
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -49,7 +49,7 @@
   import sc_pkg::bin_edge;
 
   localparam int COEFS = ROWS * KERNEL_WIDTH;
-  localparam logic [3:0] METAL_REV = 4'h0;      // changed in metal alone, at the revision ties
+  localparam logic [3:0] METAL_REV = 4'h1;      // revision 1, set in metal at the revision ties
   localparam int LIMIT_BITS = 12;
 
   // WORD ADDRESSES
@@ -364,7 +364,7 @@
     read_mapped = 1'b1;
     case (read_word)
       INFO_WORD:           read_value = {24'd0, metal_rev, 4'(KERNEL_WIDTH)};
-      STATUS_WORD:         read_value = {29'd0, dropped_runs != '0, framing_errors != '0, clear_done};
+      STATUS_WORD:         read_value = {28'd0, dropped_beats != '0, dropped_runs != '0, framing_errors != '0, clear_done};
       BLOCK_LINES_WORD:    read_value = 32'(block_lines);
       FILTER_SHIFT_WORD:   read_value = 32'(filter_shift);
       THRESHOLD_WORD:      read_value = 32'(threshold);
