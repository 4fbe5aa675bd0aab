`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;        // bits checked beyond the longest chain
  localparam realtime HALF_PERIOD = 20ns;

  // DEVICE
  logic              clk = 1'b0;
  logic              axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;   // the edge before the first pattern bit shifts in nothing known
  wire  [CHAINS-1:0] scan_out;

  scatter_classifier dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .pix_valid     (1'b0),
    .pix_ready     (),
    .pix_data      ('0),
    .rec_valid     (),
    .rec_ready     (1'b0),
    .rec_data      (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both trees shift on the same edge, as the tester drives them.
  always #(HALF_PERIOD) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // CHAIN REPORT
  int length [CHAINS];

  function automatic bit read_report(string path);
    int    file;
    int    chain;
    int    flops;
    string line;

    foreach (length[c])
      length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    while ($fgets(line, file))
      if ($sscanf(line, "chain %d flops %d", chain, flops) == 2 && chain >= 0 && chain < CHAINS)
        length[chain] = flops;
    $fclose(file);
    foreach (length[c])
      if (length[c] < 1)
        return 0;
    return 1;
  endfunction

  // SHIFT
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] observed [$];

  initial begin
    string path;
    int    cycles;
    int    flushed;
    int    first_known;
    int    mismatches;
    int    seed;

    if (!$value$plusargs("chains=%s", path) || !read_report(path)) begin
      $display("SCAN FAIL: no chain report with %0d chains (+chains=%s)", CHAINS, path);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    cycles = MARGIN;
    foreach (length[c])
      cycles = length[c] + MARGIN > cycles ? length[c] + MARGIN : cycles;

    // The flops start unknown, so the bits at a scan_out turn known after as many shifts as its chain has flops.
    pattern.push_back('x);
    observed.push_back('x);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 1)
        observed.push_back(scan_out);
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    observed.push_back(scan_out);

    // CHECK
    flushed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first_known = 0;
      for (int cycle = cycles; cycle >= 1; cycle--)
        if (!$isunknown(observed[cycle][c]))
          first_known = cycle;
        else
          break;
      mismatches = 0;
      for (int cycle = length[c]; cycle <= cycles; cycle++)
        if (observed[cycle][c] !== pattern[cycle - length[c] + 1][c])
          mismatches++;
      if (first_known == length[c] && mismatches == 0)
        flushed++;
      $display("chain %0d length %0d first known after %0d shifts, %0d of %0d bits differ", c, length[c], first_known,
               mismatches, cycles - length[c] + 1);
    end

    $display("FIGURE scan_chains_flushed %0d", flushed);
    $display("SCAN %s", flushed == CHAINS ? "PASS" : "FAIL");
    $finish;
  end

endmodule
