// Input capture and FIFO
module bpc_in_if (
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,
  output logic [15:0] word_data,
  output logic        word_valid,
  input  logic        word_ready
);
endmodule
