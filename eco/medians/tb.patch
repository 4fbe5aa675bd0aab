diff -ruN a/tb/scatter_classifier_tb.sv b/tb/scatter_classifier_tb.sv
--- a/tb/scatter_classifier_tb.sv
+++ b/tb/scatter_classifier_tb.sv
@@ -15,6 +15,8 @@
   localparam int DRAIN_CYCLES = 4000;
   localparam int TAIL_CYCLES = 256;
   localparam int WATCHDOG_CYCLES = 8000;
+  localparam int MEDIAN_READ_REACH = 32;    // beats within which a read beside the beats must be accepted
+  localparam string CASES = "build/medians/src/tests/cases/";
 
   // PORTS
   logic         clk = 1'b0;
@@ -70,6 +72,7 @@
   logic [97:0]  beat_queue[$];
   bit           beat_held = 1'b0;
   longint       beats_accepted = 0;
+  longint       beats_pushed = 0;
   bit           command_moved = 1'b0;
   bit           failed = 1'b0;
 
@@ -96,6 +99,25 @@
   logic [7:0]   prompt_read_address;
   logic [31:0]  prompt_read_data;
   logic [1:0]   prompt_read_response;
+  bit           median_read_go = 1'b0;
+  logic [7:0]   median_read_address;
+  logic [31:0]  median_read_old;
+  logic [31:0]  median_read_new;
+  longint       median_read_start = 0;     // old while fewer beats than this were accepted before the address edge
+  longint       median_read_end = 0;       // new once this many were accepted up to that edge
+  longint       median_read_first = 0;     // beats before the read in the case
+  string        median_read_text = "";
+  int           median_read_line = 0;
+  bit           median_read_placed = 1'b0;
+  bit           median_read_hold = 1'b0;   // the next beat waits for the read address edge
+  longint       read_beats_before = 0;     // beats accepted before the last read address edge
+  longint       read_beats_through = 0;    // and up to and including it
+  int           median_reads_exact = 0;
+  int           median_reads_old = 0;
+  int           median_reads_window = 0;
+  int           median_reads_new = 0;
+  int           placed_reads = 0;
+  int           placed_reads_met = 0;
 
   // EDGE TIMES
   realtime      clk_rise_time = 0.0;
@@ -244,9 +266,9 @@
     int number;
     string text;
     logic [127:0] value;
-    file = $fopen({"tests/cases/", case_name, ".expect"}, "r");
+    file = $fopen({CASES, case_name, ".expect"}, "r");
     if (file == 0)
-      fail($sformatf("cannot open tests/cases/%s.expect", case_name));
+      fail($sformatf("cannot open %s%s.expect", CASES, case_name));
     number = 0;
     while ($fgets(text, file) > 0) begin
       number++;
@@ -258,7 +280,7 @@
       else if (text.len() == 32 && $sscanf(text, "%h", value) == 1)
         expected.push_back(value);
       else
-        fail($sformatf("tests/cases/%s.expect line %0d is neither a record nor S: %s", case_name, number, text));
+        fail($sformatf("%s%s.expect line %0d is neither a record nor S: %s", CASES, case_name, number, text));
     end
     $fclose(file);
   endtask
@@ -268,6 +290,7 @@
     while (beat_queue.size() >= BEAT_QUEUE_LIMIT)
       @(negedge clk);
     beat_queue.push_back(beat);
+    beats_pushed++;
   endtask
 
   task automatic wait_for_beats();
@@ -363,6 +386,17 @@
         frame_write_wait--;
     end
 
+    // Median read placed on a beat
+    // The beat after the read's place is held until the read address is shown in a cycle that ends at an
+    // axi_clk edge, and then goes with it if pix_ready is high. Otherwise the read is taken without it.
+    if (median_read_hold && axi_clk === 1'b0 && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      median_read_hold = 1'b0;
+      if (beat_held && beats_accepted == median_read_first)
+        show = pix_ready === 1'b1;
+    end
+    else if (median_read_hold && beat_held && beats_accepted == median_read_first)
+      show = 1'b0;
+
     pix_valid = show;
     noise = random_word();
     pix_data = show ? beat_shown : noise[97:0];
@@ -447,11 +481,24 @@
 
   task automatic axi_read(input logic [7:0] address, input logic [31:0] expected_data,
                           input logic [31:0] other_data, input logic [1:0] expected_response);
-    bit address_done;
-    bit data_done;
     logic [31:0] data;
     logic [1:0] response;
 
+    axi_read_transfer(address, data, response);
+    if (!(data === expected_data || data === other_data) || response !== expected_response) begin
+      if (other_data === expected_data)
+        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h rresp %0d", address, data,
+                       response, expected_data, expected_response));
+      else
+        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h or %08h rresp %0d", address,
+                       data, response, expected_data, other_data, expected_response));
+    end
+  endtask
+
+  task automatic axi_read_transfer(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
+    bit address_done;
+    bit data_done;
+
     address_done = 1'b0;
     data_done = 1'b0;
     enter_axi_cycle();
@@ -471,15 +518,6 @@
       end
       next_axi_cycle();
     end
-
-    if (!(data === expected_data || data === other_data) || response !== expected_response) begin
-      if (other_data === expected_data)
-        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h rresp %0d", address, data,
-                       response, expected_data, expected_response));
-      else
-        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h or %08h rresp %0d", address,
-                       data, response, expected_data, other_data, expected_response));
-    end
   endtask
 
   // RESETS
@@ -615,6 +653,87 @@
     meeting_busy = 1'b0;
   end
 
+  // A median read goes out once every beat before it has been accepted, while the beats after it flow on.
+  // The monitor counts the beats accepted before and at the edge that accepts its address.
+  task automatic median_read(input logic [7:0] address, input logic [31:0] old_value, input longint start,
+                             input logic [31:0] new_value, input longint stop, input bit placed);
+    median_read_placed = placed;
+    median_read_hold = placed;
+    median_read_address = address;
+    median_read_old = old_value;
+    median_read_start = start;
+    median_read_new = new_value;
+    median_read_end = stop;
+    median_read_first = beats_pushed;
+    median_read_text = stim_text;
+    median_read_line = stim_line;
+    meeting_busy = 1'b1;
+    median_read_go = 1'b1;
+  endtask
+
+  always begin : median_reader
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [31:0] expected;
+    bit          either;
+
+    wait (median_read_go);
+
+    // A placed read is shown while the beat before its own can still be taken, so that the two beats can
+    // go at consecutive edges and no gap is put in front of the one that meets the read.
+    while (beats_accepted < median_read_first - longint'(median_read_placed))
+      @(negedge clk);
+    axi_read_transfer(median_read_address, data, response);
+    if (median_read_placed) begin
+      placed_reads++;
+      if (read_beats_before == median_read_first && read_beats_through == median_read_first + 1)
+        placed_reads_met++;
+    end
+
+    // Old before column 3 of the block's first line, new from column 6, either between
+    either = 1'b0;
+    if (read_beats_before < median_read_start) begin
+      expected = median_read_old;
+      if (median_read_old === median_read_new)
+        median_reads_exact++;
+      else
+        median_reads_old++;
+    end
+    else if (read_beats_through >= median_read_end) begin
+      expected = median_read_new;
+      if (median_read_old === median_read_new)
+        median_reads_exact++;
+      else
+        median_reads_new++;
+    end
+    else begin
+      expected = median_read_old;
+      either = 1'b1;
+      median_reads_window++;
+    end
+
+    if (read_beats_before < median_read_first - longint'(median_read_placed)
+        || read_beats_through > median_read_first + MEDIAN_READ_REACH) begin
+      $display("  the read of stim line %0d: %s", median_read_line, median_read_text);
+      fail($sformatf("read of %02h after beat %0d had its address accepted with beats %0d to %0d in, outside the %0d beats that the model covers",
+                     median_read_address, median_read_first, read_beats_before, read_beats_through, MEDIAN_READ_REACH));
+    end
+    if (response !== 2'b00 || !(data === expected || (either && data === median_read_new))) begin
+      $display("  the read of stim line %0d: %s", median_read_line, median_read_text);
+      $display("  %0d beats accepted before the read address edge and %0d up to it", read_beats_before, read_beats_through);
+      $display("  the model gives %08h while fewer than %0d beats are in before that edge, %08h once %0d are in up to it",
+               median_read_old, median_read_start, median_read_new, median_read_end);
+      if (either)
+        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h or %08h rresp 0", median_read_address,
+                       data, response, median_read_old, median_read_new));
+      else
+        fail($sformatf("read of %02h: rdata %08h rresp %0d, the model expects %08h rresp 0", median_read_address, data,
+                       response, expected));
+    end
+    median_read_go = 1'b0;
+    meeting_busy = 1'b0;
+  end
+
   // The access is accepted at the next axi_clk edge. axi_rst_n falls at the falling edge before the axi_clk
   // edge offset cycles after that one and rises n axi_clk cycles later, and the response is never taken.
   task automatic axi_reset_after_access(input int offset, input int cycles);
@@ -766,6 +885,9 @@
 
     $display("%0d beats accepted, %0d records matched", beats_accepted, total_records);
     $display("%0d cycles, of which %0d held a beat back and %0d a record", cycle, beats_held_back, records_held_back);
+    if (median_reads_exact + median_reads_old + median_reads_window + median_reads_new > 0)
+      $display("median reads beside the beats: %0d of a steady value, %0d before a change, %0d inside its window, %0d after it, %0d of %0d placed reads taken with their beat",
+               median_reads_exact, median_reads_old, median_reads_window, median_reads_new, placed_reads_met, placed_reads);
     if (lines_measured > 0)
       $display("FIGURE line_cycles %0d", line_cycles_max);
     $display("BENCH PASS");
@@ -780,6 +902,8 @@
     logic [7:0]  address;
     logic [31:0] data;
     logic [31:0] other_data;
+    longint      start;
+    longint      stop;
     logic [3:0]  strobe;
     logic [1:0]  response;
     logic [1:0]  read_response;
@@ -896,6 +1020,12 @@
         wait_for_meetings();
         write_at_frame_start(address, data, strobe, offset);
       end
+      "V", "T": begin
+        if ($sscanf(text.substr(1, text.len() - 1), "%h %h %d %h %d", address, data, start, other_data, stop) != 5)
+          fail("cannot read the median read beside the beats");
+        wait_for_meetings();
+        median_read(address, data, start, other_data, stop, text[0] == "T");
+      end
       "E":
         finish_case();
       default:
@@ -911,9 +1041,9 @@
     if (case_name == "")
       fail("no case given (+case=NAME)");
     read_expected();
-    file = $fopen({"tests/cases/", case_name, ".stim"}, "r");
+    file = $fopen({CASES, case_name, ".stim"}, "r");
     if (file == 0)
-      fail($sformatf("cannot open tests/cases/%s.stim", case_name));
+      fail($sformatf("cannot open %s%s.stim", CASES, case_name));
     $display("case %s: %0d expected records in %0d segments, gaps %0d%%, backpressure %0d%%, seed %0d",
              case_name, expected.size(), segment_end.size() + 1, gap_percent, backpressure_percent, seed);
     void'($urandom(seed + 2));
@@ -1224,7 +1354,10 @@
     last_rresp = s_axi_rresp;
   endtask
 
+  longint port_beats = 0;
+
   always @(negedge clk) begin : monitor
+    bit beat_fire;
     #(period_ns / 4.0);
     if (!failed) begin
       cycle++;
@@ -1232,6 +1365,15 @@
       check_core_sample();
       check_line_rate();
 
+      // Beats accepted, counted at every read address edge
+      beat_fire = pix_valid === 1'b1 && pix_ready === 1'b1;
+      if (axi_clk === 1'b0 && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+        read_beats_before = port_beats;
+        read_beats_through = port_beats + longint'(beat_fire);
+      end
+      if (beat_fire)
+        port_beats++;
+
       // The coming clk edge is an axi_clk edge
       if (axi_clk === 1'b0)
         check_axi_sample();
