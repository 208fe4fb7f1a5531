// Port views of kit cells for lint

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  assign GCLK = CLK & (GATE | SCE);
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
  logic unused;
  assign unused = ^{A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN,
                    A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};
  assign A_DOUT = '0;
endmodule
