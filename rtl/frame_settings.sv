// Frame snapshot of the settings and the second snapshot taken at the frame's first image line.
module frame_settings #(
  parameter int SETTINGS_BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     take_snapshot,
  input  logic                     take_image_snapshot,
  input  logic [SETTINGS_BITS-1:0] axi_settings,
  output logic [SETTINGS_BITS-1:0] frame_settings
);

  // FRAME SNAPSHOT
  // axi_settings come from the axi_clk domain, whose edges fall on clk edges, so this is
  // a one-period synchronous path.
  logic                     snapshot_clk;
  logic [SETTINGS_BITS-1:0] snapshot;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= axi_settings;
    end
  end

  // IMAGE SNAPSHOT
  logic image_snapshot_clk;

  clock_gate u_image_snapshot_gate (
    .clk         (clk),
    .enable      (take_image_snapshot),
    .test_enable (scan_en),
    .gated_clk   (image_snapshot_clk)
  );

  always_ff @(posedge image_snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_settings <= '0;
    end else begin
      frame_settings <= snapshot;
    end
  end

endmodule
