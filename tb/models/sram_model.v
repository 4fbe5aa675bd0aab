// Simulation model of RM_IHPSG13_2P_512x32_c2_bm_bist that exposes read-write collisions.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_data;
  reg [31:0] b_data;
  reg        a_collision;
  reg        b_collision;
  reg [31:0] unknown;

  // X in a four-state simulator; where X reads as a constant the XOR of it
  // with itself is 0, so a collision then returns the inverted old word.
  initial unknown = 32'bx;

  wire a_read  = A_MEN & A_REN & ~A_WEN;
  wire a_write = A_MEN & A_WEN;
  wire b_read  = B_MEN & B_REN & ~B_WEN;
  wire b_write = B_MEN & B_WEN;

  // Both ports run on one clock here
  always @(posedge A_CLK) begin
    if (a_read) begin
      a_data <= memory[A_ADDR];
      a_collision <= b_write && B_ADDR == A_ADDR;
    end
    if (b_read) begin
      b_data <= memory[B_ADDR];
      b_collision <= a_write && A_ADDR == B_ADDR;
    end
    if (a_write)
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    if (b_write)
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
  end

  assign A_DOUT = a_collision ? ~a_data ^ unknown ^ unknown : a_data;
  assign B_DOUT = b_collision ? ~b_data ^ unknown ^ unknown : b_data;

endmodule
