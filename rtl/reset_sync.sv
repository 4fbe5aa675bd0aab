// Two-flop reset synchronizer for assertion and release, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= raw_reset_n;
    sync_n <= meta_n;
  end

  assign reset_n = scan_mode ? raw_reset_n : sync_n;

endmodule
