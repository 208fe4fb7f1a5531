// Reset synchronizer
module bpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the pad reset directly, so the tester controls every clear.
  // One kit mux keeps the bypass a plain select: built from gates, it gained
  // a term that let rst_n reach the clears with test_mode low.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
