// Block dispatch to the lanes
module bpc_dispatch #(
  parameter int NUM_LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           fr_valid,
  output logic                           fr_ready,
  input  logic [1:0]                     fr_kind,
  input  logic [7:0]                     fr_addr,
  input  logic [31:0]                    fr_data,
  output logic [NUM_LANES-1:0]           dl_valid,
  output logic [1:0]                     dl_kind,
  output logic                           dl_bank,
  output logic [7:0]                     dl_addr,
  output logic [31:0]                    dl_data,
  input  logic [NUM_LANES-1:0][1:0]      coef_release,
  output logic                           busy
);
endmodule
