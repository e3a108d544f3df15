// memories as test mode holds them, with no read since power-up

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input [8:0] A_ADDR,
  input [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, A_BIST_BM
);
  assign A_DOUT = 'x;
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input [8:0] A_ADDR,
  input [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [8:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input [8:0] B_ADDR,
  input [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [8:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN, B_BIST_BM
);
  assign A_DOUT = 'x;
  assign B_DOUT = 'x;
endmodule
