`timescale 1ns/1ps

module x_check_tb;

  localparam realtime CLK_HALF = 4.255ns;
  localparam int RESET_CYCLES = 16;   // clk cycles with both reset ports low
  localparam int ACTED_CYCLES = 8;    // four axi_clk edges, after which both synchronizers hold reset
  localparam int IDLE_CYCLES = 600;   // past the histogram clear

  // DEVICE
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  wire          pix_ready;
  wire          rec_valid;
  wire  [127:0] rec_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [7:0]   scan_out;

  scatter_classifier dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pix_valid     (1'b0),
    .pix_ready     (pix_ready),
    .pix_data      ('0),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .rec_data      (rec_data),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF) begin
    clk = ~clk;
    if (clk)
      axi_clk = ~axi_clk;
  end

  // OUTPUTS
  localparam int CONTROLS = 7;

  wire [CONTROLS-1:0] control = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, rec_valid,
                                 pix_ready};
  string control_name [CONTROLS] = '{"pix_ready", "rec_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                     "s_axi_arready", "s_axi_rvalid"};

  function automatic int unknown_bits(string name, logic [127:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += $isunknown(value[i]);
    if (count > 0)
      $display("%s has %0d unknown bits after %0d idle cycles", name, count, IDLE_CYCLES);
    return count;
  endfunction

  // CHECK
  initial begin
    logic [CONTROLS-1:0] unknown_control;
    int                  unknown_controls;
    int                  unknown_outputs;

    unknown_control = '0;
    repeat (ACTED_CYCLES)
      @(negedge clk);
    for (int cycle = ACTED_CYCLES; cycle < RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(control[i]) && !unknown_control[i]) begin
          unknown_control[i] = 1'b1;
          $display("%s unknown in clk cycle %0d", control_name[i], cycle);
        end
      @(negedge clk);
    end

    unknown_outputs = 0;
    foreach (control_name[i])
      unknown_outputs += unknown_bits(control_name[i], control[i], 1);
    unknown_outputs += unknown_bits("rec_data", rec_data, 128);
    unknown_outputs += unknown_bits("s_axi_bresp", s_axi_bresp, 2);
    unknown_outputs += unknown_bits("s_axi_rdata", s_axi_rdata, 32);
    unknown_outputs += unknown_bits("s_axi_rresp", s_axi_rresp, 2);
    unknown_outputs += unknown_bits("scan_out", scan_out, 8);

    unknown_controls = $countones(unknown_control);
    $display("unknown output bits after %0d idle cycles: %0d", IDLE_CYCLES, unknown_outputs);
    $display("FIGURE x_outputs_after_reset %0d", unknown_controls);
    $display("X %s", unknown_controls == 0 && unknown_outputs == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
