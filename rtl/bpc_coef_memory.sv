// Coefficient memory, one two-port 512x32
module bpc_coef_memory (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // port A writes, port B reads; BIST tied off
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // capture clock, on only in the cycle after a read
  logic capture_enable;
  logic capture_clk;

  always_ff @(posedge clk) begin
    capture_enable <= rd_en;
  end

  bpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture every read bit straight at the macro pins. The register keeps
  // the last word read until the next read, and the lane relies on that to
  // skip re-reads of the same word.
  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

endmodule
