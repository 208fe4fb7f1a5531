// Coefficient memory, two single-port 256x32 banks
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

  // The address's top bit picks the bank, one block in each. The lane
  // reads the coder's bank and writes the other, so a bank never sees a
  // read and a write in one cycle. Should both come, the write wins.
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][31:0] bank_dout;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = wr_en && wr_addr[8] == bank;
    assign bank_read[bank] = rd_en && rd_addr[8] == bank;

    bpc_sram_1p256x32 u_sram (
      .clk     (clk),
      .en      (bank_write[bank] | bank_read[bank]),
      .wr      (bank_write[bank]),
      .addr    (bank_write[bank] ? wr_addr[7:0] : rd_addr[7:0]),
      .wr_data (wr_data),
      .wr_mask (wr_mask),
      .rd_data (bank_dout[bank])
    );
  end

  // capture clock, on only in the cycle after a read
  logic capture_enable;
  logic capture_bank;
  logic capture_clk;

  always_ff @(posedge clk) begin
    capture_enable <= rd_en;
    capture_bank <= rd_addr[8];
  end

  bpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture the read bank's word. The register keeps the last word read
  // until the next read, and the lane relies on that to skip re-reads of
  // the same word.
  always_ff @(posedge capture_clk) begin
    rd_data <= bank_dout[capture_bank];
  end

  // one bank never read and written in one cycle
  assert property (@(posedge clk) rd_en && wr_en |-> rd_addr[8] != wr_addr[8])
    else $error("coefficient bank %0d read and written in one cycle", rd_addr[8]);

endmodule
