diff -ruN a/tb/scatter_classifier_tb.sv b/tb/scatter_classifier_tb.sv
--- a/tb/scatter_classifier_tb.sv
+++ b/tb/scatter_classifier_tb.sv
@@ -17,7 +17,7 @@
   localparam int WATCHDOG_CYCLES = 8000;
   localparam int MEDIAN_READ_REACH = 32;    // beats within which a read beside the beats must be accepted
   localparam int KERNEL_WIDTH = 4;          // INFO bits 3:0
-  localparam logic [3:0] METAL_REV = 4'h0;  // INFO bits 7:4 of release 1.3
+  localparam logic [3:0] METAL_REV = 4'h1;  // INFO bits 7:4 of revision 1
   localparam string CASES = "build/rev1/src/tests/cases/";
 
   // PORTS
@@ -122,6 +122,20 @@
   int           placed_reads_met = 0;
   int           info_reads = 0;
 
+  // DROPPED BEATS
+  bit           frame_begun = 1'b0;           // a frame start accepted since the core left reset
+  bit           beats_dropped = 1'b0;         // a beat accepted before that frame start
+  bit           core_reset_after_drop = 1'b0; // no STATUS read since a core reset that met dropped beats
+  bit           axi_reset_after_drop = 1'b0;  // no STATUS read since an AXI reset that met dropped beats
+  int           core_reset_edges = 0;         // clk edges since rst_n fell, 0 while it is high
+  int           read_reset_edges = 0;         // core_reset_edges at the edge that raised the last rvalid
+  bit           read_beats_dropped = 1'b0;    // beats_dropped at that edge
+  int           status_reads_clear = 0;
+  int           status_reads_dropped = 0;
+  int           status_reads_in_reset = 0;
+  int           status_reads_after_core_reset = 0;
+  int           status_reads_after_axi_reset = 0;
+
   // EDGE TIMES
   realtime      clk_rise_time = 0.0;
   realtime      clk_fall_time = 0.0;
@@ -486,10 +500,14 @@
                           input logic [31:0] other_data, input logic [1:0] expected_response);
     logic [31:0] data;
     logic [1:0] response;
+    bit dropped_before;
 
+    dropped_before = beats_dropped;
     axi_read_transfer(address, data, response);
     if (address[7:2] == 6'd0)
       check_info(data, response);
+    if (address[7:2] == 6'd1)
+      check_status_dropped(data, dropped_before);
     if (!(data === expected_data || data === other_data) || response !== expected_response) begin
       if (other_data === expected_data)
         fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h rresp %0d", address, data,
@@ -511,12 +529,61 @@
                      data, response, METAL_REV, KERNEL_WIDTH, expected));
   endtask
 
+  // STATUS bit 3 is held to the bench's own record of beats dropped before a frame start
+  task automatic check_status_dropped(input logic [31:0] data, input bit dropped_before);
+    // Core reset
+    if (read_reset_edges >= RESET_ACTS) begin
+      if (data[3] !== 1'b0)
+        fail($sformatf("STATUS reads %08h %0d clk edges into a core reset, but bit 3 must read 0 while the core is in reset",
+                       data, read_reset_edges));
+      status_reads_in_reset++;
+      return;
+    end
+
+    // Data loaded while the core enters reset is left to the model, which allows the old value or 0
+    if (read_reset_edges > 0)
+      return;
+
+    // First read after a reset, unless the core reset fell after the data was loaded
+    if (rst_n === 1'b1) begin
+      if (core_reset_after_drop) begin
+        if (data[3] !== 1'b0)
+          fail($sformatf("STATUS reads %08h in the first read after a core reset, but bit 3 must read 0 until a beat is dropped again",
+                         data));
+        status_reads_after_core_reset++;
+        core_reset_after_drop = 1'b0;
+      end
+      if (axi_reset_after_drop && read_beats_dropped) begin
+        if (data[3] !== 1'b1)
+          fail($sformatf("STATUS reads %08h in the first read after an AXI reset, but an AXI reset alone must keep bit 3 at 1",
+                         data));
+        status_reads_after_axi_reset++;
+      end
+      axi_reset_after_drop = 1'b0;
+    end
+
+    // Beats may still be taken beside a read, so either side of it counts
+    if (data[3] !== read_beats_dropped && data[3] !== dropped_before) begin
+      if (read_beats_dropped)
+        fail($sformatf("STATUS reads %08h, but beats were dropped before a frame start since the core left reset, so bit 3 must read 1",
+                       data));
+      else
+        fail($sformatf("STATUS reads %08h, but no beat has been dropped since the core left reset, so bit 3 must read 0", data));
+    end
+    if (data[3])
+      status_reads_dropped++;
+    else
+      status_reads_clear++;
+  endtask
+
   task automatic axi_read_transfer(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
     bit address_done;
     bit data_done;
+    bit data_shown;
 
     address_done = 1'b0;
     data_done = 1'b0;
+    data_shown = 1'b0;
     enter_axi_cycle();
     while (!data_done) begin
       s_axi_arvalid = !address_done;
@@ -527,6 +594,11 @@
         read_address_accepted = 1'b1;
         read_accepted_cycle = cycle;
       end
+      if (s_axi_rvalid === 1'b1 && !data_shown) begin
+        data_shown = 1'b1;
+        read_reset_edges = core_reset_edges;
+        read_beats_dropped = beats_dropped;
+      end
       if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
         data = s_axi_rdata;
         response = s_axi_rresp;
@@ -897,6 +969,7 @@
       @(negedge clk);
     if (case_name == "axi" && info_reads == 0)
       fail("run axi read INFO at no point");
+    check_status_states();
     if (segment != segment_end.size())
       fail($sformatf("the case made %0d core resets, but the expected records have %0d segment ends", segment,
                      segment_end.size()));
@@ -908,6 +981,10 @@
                median_reads_exact, median_reads_old, median_reads_window, median_reads_new, placed_reads_met, placed_reads);
     if (info_reads > 0)
       $display("%0d reads of INFO gave METAL_REV %0d and KERNEL_WIDTH %0d", info_reads, METAL_REV, KERNEL_WIDTH);
+    if (status_reads_clear + status_reads_dropped + status_reads_in_reset > 0)
+      $display("STATUS bit 3: %0d reads of 0 with no beat dropped, %0d of 1 after dropped beats, %0d of 0 in a core reset, %0d of 0 first after a core reset, %0d of 1 first after an AXI reset",
+               status_reads_clear, status_reads_dropped, status_reads_in_reset, status_reads_after_core_reset,
+               status_reads_after_axi_reset);
     if (lines_measured > 0)
       $display("FIGURE line_cycles %0d", line_cycles_max);
     $display("BENCH PASS");
@@ -916,6 +993,21 @@
       @(negedge clk);
   endtask
 
+  // The cases that test STATUS bit 3 must reach each of their states
+  task automatic check_status_states();
+    if (case_name == "axi" && status_reads_clear == 0)
+      fail("run axi read STATUS bit 3 before a beat was dropped at no point");
+    if ((case_name == "axi" || case_name == "framing" || case_name == "core_reset" || case_name == "axi_reset")
+        && status_reads_dropped == 0)
+      fail($sformatf("run %s read STATUS bit 3 after dropped beats at no point", case_name));
+    if ((case_name == "framing" || case_name == "core_reset") && status_reads_after_core_reset == 0)
+      fail($sformatf("run %s read STATUS at no point first after a core reset that met dropped beats", case_name));
+    if (case_name == "core_reset" && status_reads_in_reset == 0)
+      fail("run core_reset read STATUS in a core reset at no point");
+    if (case_name == "axi_reset" && status_reads_after_axi_reset == 0)
+      fail("run axi_reset read STATUS at no point first after an AXI reset that met dropped beats");
+  endtask
+
   // COMMANDS
   task automatic run_command(input string text);
     logic [99:0] beat;
@@ -1192,6 +1284,28 @@
     end
   endtask
 
+  // A beat accepted before the first frame start since the core left reset is dropped
+  task automatic track_dropped_beats();
+    if (rst_n !== 1'b1) begin
+      if (beats_dropped)
+        core_reset_after_drop = 1'b1;
+      frame_begun = 1'b0;
+      beats_dropped = 1'b0;
+      axi_reset_after_drop = 1'b0;
+      return;
+    end
+    if (axi_rst_n !== 1'b1 && beats_dropped)
+      axi_reset_after_drop = 1'b1;
+    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
+      if (pix_data[97])
+        frame_begun = 1'b1;
+      else if (!frame_begun) begin
+        beats_dropped = 1'b1;
+        core_reset_after_drop = 1'b0;
+      end
+    end
+  endtask
+
   task automatic check_line_rate();
     if (rst_n !== 1'b1) begin
       frame_seen = 1'b0;
@@ -1376,6 +1490,9 @@
 
   longint port_beats = 0;
 
+  always @(posedge clk)
+    core_reset_edges = (rst_n === 1'b0) ? core_reset_edges + 1 : 0;
+
   always @(negedge clk) begin : monitor
     bit beat_fire;
     #(period_ns / 4.0);
@@ -1383,6 +1500,7 @@
       cycle++;
       idle_cycles++;
       check_core_sample();
+      track_dropped_beats();
       check_line_rate();
 
       // Beats accepted, counted at every read address edge
