// Rate allocator
module bpc_alloc #(
  parameter int NUM_LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [NUM_LANES-1:0]           rec_valid,
  output logic [NUM_LANES-1:0]           rec_ready,
  input  logic [NUM_LANES-1:0]           rec_last,
  input  logic [NUM_LANES-1:0][2:0]      rec_tag,
  input  logic [NUM_LANES-1:0][4:0]      rec_pass,
  input  logic [NUM_LANES-1:0][47:0]     rec_data,
  output logic                           seg_valid,
  input  logic                           seg_ready,
  output logic [2:0][3:0]                seg_first_plane,
  output logic [2:0][4:0]                seg_passes,
  output logic [2:0][14:0]               seg_bytes,
  output logic [2:0][1:0]                seg_lane,
  output logic [2:0]                     seg_bank,
  output logic                           busy
);
endmodule
