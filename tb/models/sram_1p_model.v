// Simulation model of RM_IHPSG13_1P_256x64_c2_bm_bist that holds DOUT on every cycle without a read.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] data;
  reg [63:0] unknown;
  integer    index;

  // X in a four-state simulator. Where X reads as a constant, the XOR of it with itself
  // is 0, and an undefined output bit then returns the inverted stored bit.
  initial unknown = 64'bx;

  // PORT SELECT
  // The BIST port, its clock included, replaces the functional port while A_BIST_EN is high.
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // WORD CONTENTS
  wire [63:0] stored  = memory[address];
  wire [63:0] merged  = (stored & ~mask) | (din & mask);

  // The datasheet shows DOUT equal to DIN after a write-through with every mask bit set.
  // It does not say what a masked bit returns, so such bits are undefined.
  wire [63:0] through = (din & mask) | ((~stored ^ unknown ^ unknown) & ~mask);

  wire control_unknown = ^{enable, read, write, address} === 1'bx;

  // ACCESS
  // DOUT is loaded by a read or a write-through only and holds through plain writes and disabled cycles.
  always @(posedge clock) begin
    if (!control_unknown) begin
      if (enable && write)
        memory[address] <= merged;
      if (enable && read)
        data <= write ? through : stored;
    end else if (enable !== 1'b0) begin
      // An unknown control or address can reach any word, so every word becomes unknown.
      if (read !== 1'b0)
        data <= unknown;
      if (write !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= unknown;
    end
  end

  assign A_DOUT = data;

endmodule
