// Core of the bit-plane coder
module bpc_core #(
  parameter int NUM_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_clk,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        status_busy,
  output logic        status_error,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int DISPATCH_WIDTH = 43;

  // input clock, replaced by the core clock in test mode
  logic in_clk_core;

  bpc_clock_mux u_in_clk_mux (
    .clk_func    (in_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (in_clk_core)
  );

  // reset release per domain
  logic core_rst_n;
  logic in_rst_n;

  bpc_reset_sync u_core_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  bpc_reset_sync u_in_rst (
    .clk        (in_clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (in_rst_n)
  );

  // core out of reset, seen by the input side
  logic core_up;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // input interface
  logic [15:0] word_data;
  logic        word_valid;
  logic        word_ready;

  bpc_in_if u_in (
    .in_clk     (in_clk_core),
    .in_rst_n   (in_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .core_up    (core_up),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_ready (word_ready)
  );

  // framer
  logic        fr_valid;
  logic        fr_ready;
  logic [1:0]  fr_kind;
  logic [7:0]  fr_addr;
  logic [31:0] fr_data;
  logic        framer_error;
  logic        framer_busy;

  bpc_framer u_framer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .fr_valid   (fr_valid),
    .fr_ready   (fr_ready),
    .fr_kind    (fr_kind),
    .fr_addr    (fr_addr),
    .fr_data    (fr_data),
    .error_flag (framer_error),
    .busy       (framer_busy)
  );

  // dispatcher
  logic [NUM_LANES-1:0]      dl_valid;
  logic [1:0]                dl_kind;
  logic                      dl_bank;
  logic [7:0]                dl_addr;
  logic [31:0]               dl_data;
  logic [NUM_LANES-1:0][1:0] coef_release;
  logic [NUM_LANES-1:0][1:0] coef_release_lane;
  logic                      dispatch_busy;

  bpc_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fr_valid     (fr_valid),
    .fr_ready     (fr_ready),
    .fr_kind      (fr_kind),
    .fr_addr      (fr_addr),
    .fr_data      (fr_data),
    .dl_valid     (dl_valid),
    .dl_kind      (dl_kind),
    .dl_bank      (dl_bank),
    .dl_addr      (dl_addr),
    .dl_data      (dl_data),
    .coef_release (coef_release),
    .busy         (dispatch_busy)
  );

  // lane records and stream reads
  logic [NUM_LANES-1:0]       rec_valid;
  logic [NUM_LANES-1:0]       rec_ready;
  logic [NUM_LANES-1:0]       rec_last;
  logic [NUM_LANES-1:0][2:0]  rec_tag;
  logic [NUM_LANES-1:0][4:0]  rec_pass;
  logic [NUM_LANES-1:0][47:0] rec_data;
  logic [NUM_LANES-1:0]       sr_req;
  logic [8:0]                 sr_addr;
  logic [NUM_LANES-1:0][63:0] sr_rdata;
  logic [NUM_LANES-1:0]       sr_rvalid;
  logic [NUM_LANES-1:0][1:0]  stream_release;
  logic [NUM_LANES-1:0]       lane_busy;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane

    logic                      disp_valid;
    logic [DISPATCH_WIDTH-1:0] disp_data;
    logic                      req_valid;
    logic [8:0]                req_addr;
    logic [63:0]               lane_rdata;
    logic                      lane_rvalid;
    logic                      release_valid;
    logic [1:0]                release_bank;
    logic                      crel_valid;
    logic [1:0]                crel_bank;

    // dispatch bus station, one per lane at equal depth
    bpc_station #(
      .WIDTH     (DISPATCH_WIDTH),
      .GATE_DATA (1'b1)
    ) u_disp_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid_in  (dl_valid[lane]),
      .data_in   ({dl_kind, dl_bank, dl_addr, dl_data}),
      .valid_out (disp_valid),
      .data_out  (disp_data)
    );

    // coefficient bank release back to the dispatcher
    bpc_station #(
      .WIDTH (2)
    ) u_crel_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid_in  (|coef_release_lane[lane]),
      .data_in   (coef_release_lane[lane]),
      .valid_out (crel_valid),
      .data_out  (crel_bank)
    );

    assign coef_release[lane] = crel_valid ? crel_bank : 2'b00;

    // stream read request station
    bpc_station #(
      .WIDTH     (9),
      .GATE_DATA (1'b1)
    ) u_req_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid_in  (sr_req[lane]),
      .data_in   (sr_addr),
      .valid_out (req_valid),
      .data_out  (req_addr)
    );

    // stream read return station
    bpc_station #(
      .WIDTH     (64),
      .GATE_DATA (1'b1)
    ) u_ret_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid_in  (lane_rvalid),
      .data_in   (lane_rdata),
      .valid_out (sr_rvalid[lane]),
      .data_out  (sr_rdata[lane])
    );

    // stream bank release station
    bpc_station #(
      .WIDTH (2)
    ) u_rel_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid_in  (|stream_release[lane]),
      .data_in   (stream_release[lane]),
      .valid_out (release_valid),
      .data_out  (release_bank)
    );

    bpc_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .dl_valid       (disp_valid),
      .dl_kind        (disp_data[42:41]),
      .dl_bank        (disp_data[40]),
      .dl_addr        (disp_data[39:32]),
      .dl_data        (disp_data[31:0]),
      .coef_release   (coef_release_lane[lane]),
      .rec_valid      (rec_valid[lane]),
      .rec_ready      (rec_ready[lane]),
      .rec_last       (rec_last[lane]),
      .rec_tag        (rec_tag[lane]),
      .rec_pass       (rec_pass[lane]),
      .rec_data       (rec_data[lane]),
      .sr_req         (req_valid),
      .sr_addr        (req_addr),
      .sr_rdata       (lane_rdata),
      .sr_rvalid      (lane_rvalid),
      .stream_release (release_valid ? release_bank : 2'b00),
      .busy           (lane_busy[lane])
    );

  end

  // rate allocator
  logic             seg_valid;
  logic             seg_ready;
  logic [2:0][3:0]  seg_first_plane;
  logic [2:0][4:0]  seg_passes;
  logic [2:0][14:0] seg_bytes;
  logic [2:0][1:0]  seg_lane;
  logic [2:0]       seg_bank;
  logic             alloc_busy;

  bpc_alloc #(
    .NUM_LANES (NUM_LANES)
  ) u_alloc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_last        (rec_last),
    .rec_tag         (rec_tag),
    .rec_pass        (rec_pass),
    .rec_data        (rec_data),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_first_plane (seg_first_plane),
    .seg_passes      (seg_passes),
    .seg_bytes       (seg_bytes),
    .seg_lane        (seg_lane),
    .seg_bank        (seg_bank),
    .busy            (alloc_busy)
  );

  // interleaver
  logic       ob_valid;
  logic [7:0] ob_data;
  logic       ob_ready;
  logic       interleave_busy;

  bpc_interleave #(
    .NUM_LANES (NUM_LANES)
  ) u_interleave (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_first_plane (seg_first_plane),
    .seg_passes      (seg_passes),
    .seg_bytes       (seg_bytes),
    .seg_lane        (seg_lane),
    .seg_bank        (seg_bank),
    .sr_req          (sr_req),
    .sr_addr         (sr_addr),
    .sr_rdata        (sr_rdata),
    .sr_rvalid       (sr_rvalid),
    .stream_release  (stream_release),
    .ob_valid        (ob_valid),
    .ob_data         (ob_data),
    .ob_ready        (ob_ready),
    .busy            (interleave_busy)
  );

  // output stage
  logic out_busy;

  bpc_out_if u_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .ob_valid  (ob_valid),
    .ob_data   (ob_data),
    .ob_ready  (ob_ready),
    .out_ready (out_ready),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .busy      (out_busy)
  );

  // status flags
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_busy  <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_busy  <= framer_busy | dispatch_busy | (|lane_busy) | alloc_busy | interleave_busy | out_busy;
      status_error <= framer_error;
    end
  end

  // Hold each scan output low outside test mode, so the chain end does not
  // toggle the pad in operation. The stitch connects the chain's last flop
  // to chain_end in place of the tie.
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    bpc_scan_out u_scan_out (
      .chain_end (1'b0),
      .test_mode (test_mode),
      .scan_out  (scan_out[chain])
    );
  end

endmodule
