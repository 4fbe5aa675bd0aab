diff -ruN a/rtl/axi_registers.sv b/rtl/axi_registers.sv
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -35,7 +35,8 @@
   input  logic [31:0]              dropped_beats,
   input  logic [31:0]              dropped_runs,
   input  logic [31:0]              lines_accepted,
-  input  logic [31:0]              records_sent
+  input  logic [31:0]              records_sent,
+  input  logic [sc_pkg::BANDS*sc_pkg::BIN_BITS-1:0] band_medians
 );
 
   import sc_pkg::ROWS;
@@ -43,6 +44,9 @@
   import sc_pkg::COEF_BITS;
   import sc_pkg::THRESHOLD_BITS;
   import sc_pkg::CLASS_LIMITS;
+  import sc_pkg::BANDS;
+  import sc_pkg::BIN_BITS;
+  import sc_pkg::bin_edge;
 
   localparam int COEFS = ROWS * KERNEL_WIDTH;
   localparam int LIMIT_BITS = 12;
@@ -62,6 +66,7 @@
   localparam logic [5:0] DROPPED_RUNS_WORD = 6'h32;
   localparam logic [5:0] LINES_WORD = 6'h33;
   localparam logic [5:0] RECORDS_WORD = 6'h34;
+  localparam logic [5:0] MEDIAN_WORD = 6'h38;           // band b at word 56 + b
 
   // RESET VALUES
   localparam logic [8:0] BLOCK_LINES_RESET = 9'd64;
@@ -372,6 +377,12 @@
         end
       end
     end
+    for (int band = 0; band < BANDS; band++) begin
+      if (read_word == MEDIAN_WORD + 6'(band)) begin
+        read_value = 32'(bin_edge(band_medians[BIN_BITS*band +: BIN_BITS]));
+        read_mapped = 1'b1;
+      end
+    end
   end
 
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
diff -ruN a/rtl/background.sv b/rtl/background.sv
--- a/rtl/background.sv
+++ b/rtl/background.sv
@@ -19,15 +19,17 @@
   output logic [8:0]                   out_column,
   output logic                         out_fill,
   output logic                         out_image_first,
-  output logic [sc_pkg::LINE_BITS-1:0] out_line
+  output logic [sc_pkg::LINE_BITS-1:0] out_line,
+
+  output logic [sc_pkg::BANDS*sc_pkg::BIN_BITS-1:0] medians   // bins applied to the next column taken
 );
 
   import sc_pkg::SUM_BITS;
   import sc_pkg::PIXEL_BITS;
   import sc_pkg::LINE_BITS;
   import sc_pkg::BANDS;
-
-  localparam int BIN_BITS = 7;
+  import sc_pkg::BIN_BITS;
+  import sc_pkg::bin_edge;
 
   // Bin of a line sum on the piecewise-log scale
   function automatic logic [BIN_BITS-1:0] sum_bin(input logic [SUM_BITS-1:0] sum);
@@ -41,17 +43,6 @@
     return bin;
   endfunction
 
-  // Lower edge of a bin, exact for every bin up to 103
-  function automatic logic [SUM_BITS-1:0] bin_edge(input logic [BIN_BITS-1:0] bin);
-    logic [SUM_BITS-1:0] edge_value;
-    if (bin[6:4] == 3'd0) begin
-      edge_value = SUM_BITS'(bin[3:0]);
-    end else begin
-      edge_value = SUM_BITS'({1'b1, bin[2:0]}) << (bin[6:3] - 4'd1);
-    end
-    return edge_value;
-  endfunction
-
   logic advance_clk;
 
   clock_gate u_advance_gate (
@@ -160,6 +151,8 @@
     end
   end
 
+  assign medians = applied_medians;
+
   // HISTOGRAM READS
   // The bin stage always holds a beat of the current block, so parity picks its SRAM and the
   // other one is free for the scan.
diff -ruN a/rtl/sc_pkg.sv b/rtl/sc_pkg.sv
--- a/rtl/sc_pkg.sv
+++ b/rtl/sc_pkg.sv
@@ -27,4 +27,18 @@
   // Record queue entries, which is also the segmenter's retire credit
   localparam int QUEUE_DEPTH = 8;
 
+  // Bins of the background's piecewise-log scale
+  localparam int BIN_BITS = 7;
+
+  // Lower edge of a bin, exact for every bin up to 103
+  function automatic logic [SUM_BITS-1:0] bin_edge(input logic [BIN_BITS-1:0] bin);
+    logic [SUM_BITS-1:0] edge_value;
+    if (bin[6:4] == 3'd0) begin
+      edge_value = SUM_BITS'(bin[3:0]);
+    end else begin
+      edge_value = SUM_BITS'({1'b1, bin[2:0]}) << (bin[6:3] - 4'd1);
+    end
+    return edge_value;
+  endfunction
+
 endpackage
diff -ruN a/rtl/scatter_classifier.sv b/rtl/scatter_classifier.sv
--- a/rtl/scatter_classifier.sv
+++ b/rtl/scatter_classifier.sv
@@ -165,6 +165,7 @@
   logic                  bg_fill;
   logic                  bg_image_first;
   logic [LINE_BITS-1:0]  bg_line;
+  logic [sc_pkg::BANDS*sc_pkg::BIN_BITS-1:0] band_medians;
 
   background u_background (
     .clk             (clk),
@@ -184,7 +185,8 @@
     .out_column      (bg_column),
     .out_fill        (bg_fill),
     .out_image_first (bg_image_first),
-    .out_line        (bg_line)
+    .out_line        (bg_line),
+    .medians         (band_medians)
   );
 
   // MATCHED FILTER
@@ -339,7 +341,8 @@
     .dropped_beats  (dropped_beats),
     .dropped_runs   (dropped_runs),
     .lines_accepted (lines_accepted),
-    .records_sent   (records_sent)
+    .records_sent   (records_sent),
+    .band_medians   (band_medians)
   );
 
   // SCAN
