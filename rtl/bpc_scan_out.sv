// Scan output hold
module bpc_scan_out (
  input  logic chain_end,
  input  logic test_mode,
  output logic scan_out
);

  // one kit cell, so the stitch finds the chain end's pin by name
  sg13g2_and2_1 u_cell (
    .A (chain_end),
    .B (test_mode),
    .X (scan_out)
  );

endmodule
