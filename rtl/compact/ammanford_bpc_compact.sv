// Chip top of the compact die, with pad ring
module ammanford_bpc_compact (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_clk,
  input  wire [15:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,
  output wire        out_clk,
  output wire [7:0]  out_data,
  output wire        out_valid,
  input  wire        out_ready,
  output wire        status_busy,
  output wire        status_error,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  wire        core_clk;
  wire        core_rst_n;
  wire        core_in_clk;
  wire [15:0] core_in_data;
  wire        core_in_valid;
  wire        core_in_ready;
  wire        core_out_clk;
  wire [7:0]  core_out_data;
  wire        core_out_valid;
  wire        core_out_ready;
  wire        core_status_busy;
  wire        core_status_error;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [3:0]  core_scan_in;
  wire [3:0]  core_scan_out;

  // west edge: coefficient input
  sg13g2_IOPadIn u_pad_in_clk (
    .pad (in_clk),
    .p2c (core_in_clk)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_in_data
    sg13g2_IOPadIn u_pad (
      .pad (in_data[bit_index]),
      .p2c (core_in_data[bit_index])
    );
  end

  sg13g2_IOPadIn u_pad_in_valid (
    .pad (in_valid),
    .p2c (core_in_valid)
  );

  sg13g2_IOPadOut30mA u_pad_in_ready (
    .pad (in_ready),
    .c2p (core_in_ready)
  );

  // east edge: compressed output
  sg13g2_IOPadOut30mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (core_out_clk)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_out_data
    sg13g2_IOPadOut30mA u_pad (
      .pad (out_data[bit_index]),
      .c2p (core_out_data[bit_index])
    );
  end

  sg13g2_IOPadOut30mA u_pad_out_valid (
    .pad (out_valid),
    .c2p (core_out_valid)
  );

  sg13g2_IOPadIn u_pad_out_ready (
    .pad (out_ready),
    .p2c (core_out_ready)
  );

  // north edge: reset and test
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_in
    sg13g2_IOPadIn u_pad (
      .pad (scan_in[chain]),
      .p2c (core_scan_in[chain])
    );
  end

  // south edge: clock, scan outputs and status
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    sg13g2_IOPadOut16mA u_pad (
      .pad (scan_out[chain]),
      .c2p (core_scan_out[chain])
    );
  end

  sg13g2_IOPadOut16mA u_pad_status_busy (
    .pad (status_busy),
    .c2p (core_status_busy)
  );

  sg13g2_IOPadOut16mA u_pad_status_error (
    .pad (status_error),
    .c2p (core_status_error)
  );

  // supply pads, one core pair and one I/O pair on each edge
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  bpc_core u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_clk       (core_in_clk),
    .in_data      (core_in_data),
    .in_valid     (core_in_valid),
    .in_ready     (core_in_ready),
    .out_clk      (core_out_clk),
    .out_data     (core_out_data),
    .out_valid    (core_out_valid),
    .out_ready    (core_out_ready),
    .status_busy  (core_status_busy),
    .status_error (core_status_error),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .scan_in      (core_scan_in),
    .scan_out     (core_scan_out)
  );

endmodule
