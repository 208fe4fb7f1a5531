// Clock multiplexer
module bpc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // one kit cell, so the tree builder and the timer see a single mux
  sg13g2_mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
