`timescale 1ns/1ps

module sram_1p_model_tb;

  localparam realtime HALF = 5ns;
  localparam realtime BIST_OFFSET = 3ns;   // one A_CLK rising edge between each falling and rising BIST edge

  // DEVICE
  logic        clock = 1'b0;
  logic        bist_clock = 1'b0;
  logic        men = 1'b0;
  logic        ren = 1'b0;
  logic        wen = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] din = '0;
  logic [63:0] bm = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_ren = 1'b0;
  logic        bist_wen = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire  [63:0] dout;
  logic [7:0]  address_register;
  logic        address_from_register = 1'b0;

  RM_IHPSG13_1P_256x64_c2_bm_bist dut (
    .A_CLK       (clock),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (address_from_register ? address_register : addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (bist_clock),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // CLOCKS
  always #HALF clock = ~clock;

  initial begin
    #BIST_OFFSET;
    forever #HALF bist_clock = ~bist_clock;
  end

  always @(posedge clock)
    address_register <= addr;

  // WORDS
  localparam logic [63:0] ONES = {64{1'b1}};
  localparam logic [63:0] WORD1 = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] WORD2 = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] WORD4 = 64'h5a5a_0f0f_3c3c_9696;
  localparam logic [63:0] WORD6 = 64'h1111_2222_3333_4444;
  localparam logic [63:0] WORD7 = 64'h7777_8888_9999_aaaa;
  localparam logic [63:0] WORD9 = 64'hc0de_0009_c0de_0009;
  localparam logic [63:0] NOISE = 64'hdead_beef_dead_beef;
  localparam logic [63:0] MASK = 64'hffff_0000_00ff_f0f0;
  localparam logic [63:0] PATCH = 64'h2468_ace0_1357_9bdf;

  // Unknown in the four-state simulator only, where the X checks are made
  logic probe;
  bit   four_state;
  initial probe = 1'bx;

  int checks = 0;
  int failures = 0;

  // ACCESS TASKS
  task automatic access(input logic enable, input logic read, input logic write, input logic [7:0] address,
                        input logic [63:0] data, input logic [63:0] mask);
    @(negedge clock);
    men = enable;
    ren = read;
    wen = write;
    addr = address;
    din = data;
    bm = mask;
    @(posedge clock);
    #1;
  endtask

  task automatic bist_access(input logic enable, input logic read, input logic write, input logic [7:0] address,
                             input logic [63:0] data, input logic [63:0] mask);
    logic [63:0] held;
    @(negedge bist_clock);
    bist_men = enable;
    bist_ren = read;
    bist_wen = write;
    bist_addr = address;
    bist_din = data;
    bist_bm = mask;
    held = dout;
    @(posedge clock);
    #1;
    check("DOUT held at the A_CLK edge before a BIST edge", held);
    @(posedge bist_clock);
    #1;
  endtask

  task automatic idle();
    access(1'b0, 1'b0, 1'b0, 8'd0, '0, '0);
  endtask

  // Bits outside care are not compared
  task automatic check(input string name, input logic [63:0] expected, input logic [63:0] care = ONES);
    checks++;
    if ((dout & care) !== (expected & care)) begin
      failures++;
      $display("MISMATCH %s: DOUT %h, expected %h (compared bits %h)", name, dout, expected, care);
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
    four_state = $isunknown(probe);
    $display("simulator: %0s", four_state ? "four-state" : "two-state");
    repeat (2) idle();

    // Never written
    access(1'b1, 1'b1, 1'b0, 8'd200, NOISE, ONES);
    if (four_state)
      check("read of a word never written", {64{1'bx}});

    // Write, then read
    access(1'b1, 1'b0, 1'b1, 8'd1, WORD1, ONES);
    access(1'b1, 1'b1, 1'b0, 8'd1, NOISE, NOISE);
    check("read", WORD1);

    access(1'b1, 1'b0, 1'b1, 8'd2, WORD2, ONES);
    check("DOUT held through a write with REN low", WORD1);
    access(1'b1, 1'b1, 1'b0, 8'd2, '0, '0);
    check("read after a full-mask write", WORD2);

    // Masked write
    access(1'b1, 1'b0, 1'b1, 8'd2, PATCH, MASK);
    check("DOUT held through a masked write", WORD2);
    access(1'b1, 1'b1, 1'b0, 8'd2, '0, '0);
    check("masked write changes only the bits with BM high", (WORD2 & ~MASK) | (PATCH & MASK));

    access(1'b1, 1'b0, 1'b1, 8'd5, PATCH, MASK);
    access(1'b1, 1'b1, 1'b0, 8'd5, '0, '0);
    if (four_state)
      check("masked write into a word never written", (PATCH & MASK) | ({64{1'bx}} & ~MASK));
    else
      check("masked write into a word never written", PATCH, MASK);

    // No operation, MEN low
    access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
    access(1'b0, 1'b1, 1'b1, 8'd1, NOISE, ONES);
    check("DOUT held while MEN is low", WORD1);
    access(1'b0, 1'b0, 1'b1, 8'd2, NOISE, ONES);
    check("DOUT held while MEN is low and WEN high", WORD1);

    // No operation, REN and WEN low
    access(1'b1, 1'b0, 1'b0, 8'd2, NOISE, ONES);
    check("DOUT held with REN and WEN low", WORD1);

    access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
    check("no write while MEN is low", WORD1);
    access(1'b1, 1'b1, 1'b0, 8'd2, '0, '0);
    check("no write while MEN is low or REN and WEN are low", (WORD2 & ~MASK) | (PATCH & MASK));

    // Write-through
    access(1'b1, 1'b1, 1'b1, 8'd4, WORD4, ONES);
    check("write-through shows DIN", WORD4);
    access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
    access(1'b1, 1'b1, 1'b0, 8'd4, '0, '0);
    check("read after a write-through", WORD4);

    // A masked bit of a write-through is not defined by the datasheet
    access(1'b1, 1'b1, 1'b1, 8'd4, PATCH, MASK);
    if (four_state)
      check("masked write-through", (PATCH & MASK) | ({64{1'bx}} & ~MASK));
    else
      check("masked write-through", (PATCH & MASK) | (~WORD4 & ~MASK));
    access(1'b1, 1'b1, 1'b0, 8'd4, '0, '0);
    check("read after a masked write-through", (WORD4 & ~MASK) | (PATCH & MASK));

    // Address from a register on the same clock
    // The model must take the register's value from before the edge, as the macro does.
    access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
    @(negedge clock);
    addr = 8'd4;
    address_from_register = 1'b1;
    @(posedge clock);
    #1;
    check("address register changing at the read edge", WORD1);
    @(posedge clock);
    #1;
    check("address register one edge later", (WORD4 & ~MASK) | (PATCH & MASK));
    @(negedge clock);
    address_from_register = 1'b0;

    // BIST PORT
    access(1'b1, 1'b0, 1'b1, 8'd6, WORD6, ONES);
    access(1'b1, 1'b0, 1'b1, 8'd9, WORD9, ONES);
    access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);

    // BIST port ignored while A_BIST_EN is low
    idle();
    bist_access(1'b1, 1'b0, 1'b1, 8'd9, NOISE, ONES);
    bist_access(1'b1, 1'b1, 1'b0, 8'd6, '0, ONES);
    bist_access(1'b1, 1'b1, 1'b1, 8'd6, NOISE, ONES);
    check("DOUT held while the BIST port runs with A_BIST_EN low", WORD1);
    bist_access(1'b0, 1'b0, 1'b0, 8'd0, '0, '0);
    access(1'b1, 1'b1, 1'b0, 8'd9, '0, '0);
    check("no BIST write with A_BIST_EN low", WORD9);

    // Switch over with both ports idle for a cycle each side
    idle();
    bist_en = 1'b1;
    idle();

    // Functional port ignored while A_BIST_EN is high
    access(1'b1, 1'b1, 1'b1, 8'd6, NOISE, ONES);
    check("DOUT held while the functional port runs with A_BIST_EN high", WORD9);

    bist_access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
    check("BIST read", WORD1);
    bist_access(1'b1, 1'b0, 1'b1, 8'd7, WORD7, ONES);
    check("DOUT held through a BIST write", WORD1);
    bist_access(1'b1, 1'b1, 1'b0, 8'd7, '0, '0);
    check("BIST read after a BIST write", WORD7);
    bist_access(1'b1, 1'b0, 1'b1, 8'd7, PATCH, MASK);
    bist_access(1'b0, 1'b1, 1'b1, 8'd7, NOISE, ONES);
    check("DOUT held while A_BIST_MEN is low", WORD7);
    bist_access(1'b1, 1'b0, 1'b0, 8'd7, NOISE, ONES);
    check("DOUT held with A_BIST_REN and A_BIST_WEN low", WORD7);
    bist_access(1'b1, 1'b1, 1'b0, 8'd7, '0, '0);
    check("BIST masked write", (WORD7 & ~MASK) | (PATCH & MASK));
    bist_access(1'b1, 1'b1, 1'b1, 8'd7, WORD7, ONES);
    check("BIST write-through", WORD7);

    access(1'b0, 1'b0, 1'b0, 8'd0, '0, '0);
    bist_access(1'b0, 1'b0, 1'b0, 8'd0, '0, '0);
    idle();
    bist_en = 1'b0;
    idle();

    access(1'b1, 1'b1, 1'b0, 8'd7, '0, '0);
    check("functional read of a BIST write", WORD7);
    access(1'b1, 1'b1, 1'b0, 8'd6, '0, '0);
    check("no functional write with A_BIST_EN high", WORD6);

    // UNKNOWN CONTROLS
    if (four_state) begin
      access(1'b1, 1'b1, 1'b0, 8'b0000_01x1, '0, '0);
      check("read at an unknown address", {64{1'bx}});
      access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
      access(1'b1, 1'b0, 1'bx, 8'd3, NOISE, ONES);
      check("DOUT held with REN low and WEN unknown", WORD1);
      access(1'b1, 1'b1, 1'b0, 8'd1, '0, '0);
      check("every word lost after an unknown WEN", {64{1'bx}});
    end

    // RESULT
    idle();
    $display("checks: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("MODEL PASS");
    else
      $error("MODEL FAIL");
    $finish;
  end

  // A run that stops short of its result fails
  initial begin
    #100us;
    $error("MODEL FAIL: no result after 100 us");
    $finish;
  end

endmodule
