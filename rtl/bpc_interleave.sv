// Segment interleaver
module bpc_interleave #(
  parameter int NUM_LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           seg_valid,
  output logic                           seg_ready,
  input  logic [2:0][3:0]                seg_first_plane,
  input  logic [2:0][4:0]                seg_passes,
  input  logic [2:0][14:0]               seg_bytes,
  input  logic [2:0][1:0]                seg_lane,
  input  logic [2:0]                     seg_bank,
  output logic [NUM_LANES-1:0]           sr_req,
  output logic [8:0]                     sr_addr,
  input  logic [NUM_LANES-1:0][63:0]     sr_rdata,
  input  logic [NUM_LANES-1:0]           sr_rvalid,
  output logic [NUM_LANES-1:0][1:0]      stream_release,
  output logic                           ob_valid,
  output logic [7:0]                     ob_data,
  input  logic                           ob_ready,
  output logic                           busy
);
endmodule
