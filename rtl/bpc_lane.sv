// Coding lane
module bpc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        dl_valid,
  input  logic [1:0]  dl_kind,
  input  logic        dl_bank,
  input  logic [7:0]  dl_addr,
  input  logic [31:0] dl_data,
  output logic [1:0]  coef_release,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_last,
  output logic [2:0]  rec_tag,
  output logic [4:0]  rec_pass,
  output logic [47:0] rec_data,
  input  logic        sr_req,
  input  logic [8:0]  sr_addr,
  output logic [63:0] sr_rdata,
  output logic        sr_rvalid,
  input  logic [1:0]  stream_release,
  output logic        busy
);
endmodule
