// Filter window of five rows by KERNEL_WIDTH columns, with the delay that feeds the line0 write.
module filter_window #(
  parameter int KERNEL_WIDTH = 5,
  parameter int WRITE_DELAY = 5
) (
  input  logic                                                      clk,
  input  logic                                                      scan_en,
  input  logic                                                      advance,
  input  logic [sc_pkg::ROWS-1:0][sc_pkg::PIXEL_BITS-1:0]           column_in,
  output logic [sc_pkg::ROWS*KERNEL_WIDTH-1:0][sc_pkg::PIXEL_BITS-1:0] taps,
  output logic [sc_pkg::PIXEL_BITS-1:0]                             delayed_newest,
  output logic [sc_pkg::PIXEL_BITS-1:0]                             delayed_previous
);

  import sc_pkg::ROWS;
  import sc_pkg::PIXEL_BITS;

  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // WINDOW
  // Row 0 is the oldest line and tap KERNEL_WIDTH-1 the newest column. The newest
  // column of rows 0 to 3 takes the line buffer DOUT with no logic in front.
  logic [ROWS-1:0][KERNEL_WIDTH-1:0][PIXEL_BITS-1:0] window;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    always_ff @(posedge advance_clk) begin
      window[row] <= {column_in[row], window[row][KERNEL_WIDTH-1:1]};
    end

    for (genvar tap = 0; tap < KERNEL_WIDTH; tap++) begin : g_tap
      assign taps[KERNEL_WIDTH*row + tap] = window[row][tap];
    end
  end

  // LINE0 WRITE DELAY
  // The two newest rows of a column wait here for the segmenter's label of that column.
  logic [WRITE_DELAY-1:0][1:0][PIXEL_BITS-1:0] delay;

  always_ff @(posedge advance_clk) begin
    delay <= {delay[WRITE_DELAY-2:0], window[ROWS-1][0], window[ROWS-2][0]};
  end

  assign delayed_newest = delay[WRITE_DELAY-1][1];
  assign delayed_previous = delay[WRITE_DELAY-1][0];

endmodule
