// Line-end sweep that retires untouched blobs in entry order against the record queue's credit.
module sweep_control
  import sc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [ENTRIES-1:0] candidates,
  input  logic               record_credit,
  output logic               sweep_busy,
  output logic               retire,
  output logic [ENTRIES-1:0] retire_entry,
  output logic               expire
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   has_credit;
  logic [ENTRIES-1:0]     remaining;
  logic [ENTRIES-1:0]     next_entry;

  // RETIRE STEP
  // The entry to retire is chosen one cycle ahead, so that the table read at
  // retirement starts from a register. The first choice is made before the
  // line's last column updates the touched bits. When that column touched the
  // chosen entry, the first sweep cycle retires nothing and at most 15
  // candidates remain. The last sweep cycle leaves the choice at zero.
  assign has_credit = (credits != '0) | record_credit;
  assign retire = sweep_busy & (|(candidates & retire_entry)) & has_credit;
  assign remaining = candidates & ~({ENTRIES{retire}} & retire_entry);
  assign next_entry = remaining & (~remaining + 1'b1);
  assign expire = sweep_busy & ~(|remaining);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      retire_entry <= '0;
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      sweep_busy <= start | (sweep_busy & ~expire);
      if (start | sweep_busy)
        retire_entry <= next_entry;
      credits <= credits - CREDIT_BITS'(retire) + CREDIT_BITS'(record_credit);
    end
  end

  // CHECKS
  // The checks also stay off while the synchronized reset is still unknown.
  logic in_reset;

  assign in_reset = rst_n !== 1'b1;

  assert property (@(posedge clk) disable iff (in_reset) !(start && sweep_busy));
  assert property (@(posedge clk) disable iff (in_reset) credits <= CREDIT_BITS'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (in_reset) !(credits == CREDIT_BITS'(QUEUE_DEPTH) && record_credit));

endmodule
