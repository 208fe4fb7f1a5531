// Single-port 256x48 memory
module bpc_sram_1p256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  logic [47:0] macro_dout;
  logic        capture_enable;
  logic        capture_clk;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & wr),
    .A_REN       (en & ~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // mark the cycle after a read
  always_ff @(posedge clk) begin
    capture_enable <= en & ~wr;
  end

  // Capture only the word of a read. The allocator uses rd_data only in
  // the cycle after such a capture, so the word held meanwhile is never used.
  bpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // capture every read bit straight at the macro pins
  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

endmodule
