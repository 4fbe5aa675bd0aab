// Checks that a frame after a core reset at a line end runs cycle for cycle as after one in mid-line.
`timescale 1ns/1ps

module lp_filter_reset_tb;

  localparam int COLUMNS = 512;
  localparam int RESET_CYCLES = 8;
  localparam int PAUSE_CYCLES = 16;
  localparam int SETTLE_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int FIRST_STOP = 11 * COLUMNS + 201;   // column 200 of frame line 11, with the blob still open
  localparam int FRAME_BEATS = 15 * COLUMNS;        // frame lines 0 to 14, past the sweep that retires the blob

  // Rows 9 and 10 of the frame are image lines 2 and 3. Only stage 7 is lit, so each pixel is its own line sum.
  localparam int BLOB_LINE = 9;
  localparam int BLOB_COLUMN = 100;
  localparam int BLOB_VALUE = 1000;
  localparam int THRESHOLD = 500;

  // The 2x2 blob through the centre tap alone, with the medians still 0 and the reset size settings
  localparam logic [127:0] EXPECTED = {
    7'd0,          // flags
    12'd3,         // line_last
    12'd2,         // line_first
    9'd101,        // column_last
    9'd100,        // column_first
    16'd1000,      // peak
    16'd4,         // pixel_count
    32'd4000,      // intensity
    12'd3,         // diameter
    3'd7           // size_class
  };

  // PORTS
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [97:0]  pix_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b1;
  logic [127:0] rec_data;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  scatter_classifier_lp dut (.*);

  // OPTIONS
  real period_ns = 8.51;
  int  columns_after = 0;       // beats of the next line sent before the second reset

  // CLOCKS
  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("columns_after=%d", columns_after));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
    forever
      @(negedge clk);
  endtask

  // SEGMENTS
  // Segment 0 runs from the first reset, segments 1 and 2 from the two core resets.
  longint       cycle = 0;
  longint       release_cycle = 0;
  int           segment = 0;
  int           beats_wanted = 0;
  int           beats_taken = 0;
  bit           ready_seen = 1'b0;
  int           records[3];
  longint       first_held[$];           // cycles after the release with a beat shown and pix_ready low
  longint       second_held[$];
  longint       first_record_cycle = 0;
  longint       second_record_cycle = 0;
  logic [127:0] first_record = '0;
  logic [127:0] second_record = '0;

  function automatic logic [97:0] frame_beat(input int index);
    int          line;
    int          column;
    logic [97:0] beat;
    line = index / COLUMNS;
    column = index % COLUMNS;
    beat = '0;
    if (line >= BLOB_LINE && line <= BLOB_LINE + 1 && column >= BLOB_COLUMN && column <= BLOB_COLUMN + 1)
      beat[95:84] = 12'(BLOB_VALUE);
    beat[96] = column == 0;
    beat[97] = index == 0;
    return beat;
  endfunction

  // BEATS AND RECORDS
  // Ports are driven and read at falling edges, so what is read holds for the coming rising edge.
  always @(negedge clk) begin : ports
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog at cycle %0d, segment %0d", cycle, segment));

    if (rst_n && rec_valid === 1'b1) begin
      records[segment]++;
      if (segment == 1) begin
        first_record_cycle = cycle - release_cycle;
        first_record = rec_data;
      end
      if (segment == 2) begin
        second_record_cycle = cycle - release_cycle;
        second_record = rec_data;
      end
    end

    pix_valid = beats_taken < beats_wanted;
    pix_data = pix_valid ? frame_beat(beats_taken) : '0;
    if (pix_valid && pix_ready === 1'b1)
      beats_taken++;
    else if (pix_valid && ready_seen && segment == 1)
      first_held.push_back(cycle - release_cycle);
    else if (pix_valid && ready_seen && segment == 2)
      second_held.push_back(cycle - release_cycle);
    if (pix_ready === 1'b1)
      ready_seen = 1'b1;
  end

  task automatic send(input int count);
    beats_taken = 0;
    beats_wanted = count;
    wait (beats_taken == beats_wanted);
    @(negedge clk);
  endtask

  // AXI WRITE
  // Returns at the falling edge before a rising edge of axi_clk
  task automatic next_axi_edge();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    next_axi_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    response_taken = 1'b0;
    while (!response_taken) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      if (response_taken && s_axi_bresp !== 2'b00)
        fail($sformatf("write of %h to 0x%02h answered %0d", data, address, s_axi_bresp));
      next_axi_edge();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
  endtask

  // CORE RESET
  // Every release falls at the same phase of axi_clk, so the segments after it can be compared cycle for cycle.
  task automatic core_reset();
    repeat (PAUSE_CYCLES)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    next_axi_edge();
    rst_n = 1'b1;
    release_cycle = cycle;
    segment++;
    ready_seen = 1'b0;
  endtask

  // CHECKS
  task automatic check_segment(input int index, input logic [127:0] record);
    if (records[index] != 1)
      fail($sformatf("segment %0d gave %0d records, expected 1", index, records[index]));
    if (record !== EXPECTED)
      fail($sformatf("segment %0d record %032h, expected %032h", index, record, EXPECTED));
  endtask

  task automatic compare_segments();
    if (second_record_cycle != first_record_cycle)
      fail($sformatf("record at cycle %0d after the second release, %0d after the first", second_record_cycle,
                     first_record_cycle));
    if (second_held.size() != first_held.size())
      fail($sformatf("%0d cycles with pix_ready low after the second release, %0d after the first",
                     second_held.size(), first_held.size()));
    for (int index = 0; index < first_held.size(); index++)
      if (second_held[index] != first_held[index])
        fail($sformatf("pix_ready low at cycle %0d after the second release, %0d after the first",
                       second_held[index], first_held[index]));
  endtask

  // MAIN
  initial begin : main
    repeat (10)
      @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (pix_ready === 1'b1);

    // Centre tap of the middle row only
    axi_write(8'h78, 32'd1);
    axi_write(8'h10, 32'(THRESHOLD));

    // Mid-line reset with the blob in flight
    send(FIRST_STOP);
    core_reset();

    // Line-end reset
    // The stream stops at or just after a line end, so column 511 is still held in pipeline data registers,
    // which have no reset. If it reached the segmenter as a valid beat, its sweep would stall the next frame a cycle.
    send(FRAME_BEATS + columns_after);
    core_reset();

    send(FRAME_BEATS + columns_after);
    repeat (SETTLE_CYCLES)
      @(negedge clk);

    if (records[0] != 0)
      fail($sformatf("%0d records before the first core reset, expected none", records[0]));
    check_segment(1, first_record);
    check_segment(2, second_record);
    compare_segments();
    $display("record %032h at cycle %0d after each release, %0d cycles with pix_ready low", EXPECTED,
             first_record_cycle, first_held.size());
    $display("BENCH PASS");
    $finish;
  end

endmodule
