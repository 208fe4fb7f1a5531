// Packet decode and node codes
module bpc_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] word_data,
  input  logic        word_valid,
  output logic        word_ready,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [1:0]  fr_kind,
  output logic [7:0]  fr_addr,
  output logic [31:0] fr_data,
  output logic        error_flag,
  output logic        busy
);
endmodule
