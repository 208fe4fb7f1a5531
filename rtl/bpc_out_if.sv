// Output stage
module bpc_out_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       ob_valid,
  input  logic [7:0] ob_data,
  output logic       ob_ready,
  input  logic       out_ready,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       busy
);
endmodule
