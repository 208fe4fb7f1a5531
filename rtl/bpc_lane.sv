// Coding lane
module bpc_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dl_valid,
  input  logic [1:0]  dl_kind,
  input  logic        dl_bank,
  input  logic [7:0]  dl_addr,
  input  logic [31:0] dl_data,
  output logic [1:0]  coef_release,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_last,
  output logic [2:0]  rec_tag,
  output logic [4:0]  rec_pass,
  output logic [47:0] rec_data,
  input  logic        sr_req,
  input  logic [8:0]  sr_addr,
  output logic [63:0] sr_rdata,
  output logic        sr_rvalid,
  input  logic [1:0]  stream_release,
  output logic        busy
);

  // input register
  logic        in_valid;
  logic [1:0]  in_kind;
  logic        in_bank;
  logic [7:0]  in_addr;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= dl_kind;
    in_bank <= dl_bank;
    in_addr <= dl_addr;
    in_data <= dl_data;
  end

  logic coef_write;
  logic node_write;
  logic loaded_write;

  assign coef_write = in_valid && (in_kind == bpc_pkg::KIND_COEF);
  assign node_write = in_valid && (in_kind == bpc_pkg::KIND_NODE);
  assign loaded_write = in_valid && (in_kind == bpc_pkg::KIND_LOADED);

  // loaded banks
  logic [1:0]       loaded;
  logic [1:0][1:0]  settle;
  logic [1:0][3:0]  bank_planes;
  logic [1:0][15:0] bank_budget;
  logic [1:0][2:0]  bank_tag;
  logic             next_bank;
  logic             active_bank;
  logic             next_stream;
  logic [1:0]       stream_free;
  logic             coder_busy;
  logic             coder_done;
  logic             start;

  // a block may start once its loaded word is 4 cycles old
  assign start = !coder_busy && loaded[next_bank] && (settle[next_bank] == '0)
                 && stream_free[next_stream];

  // Gate the bank control. Its clock also runs in reset, because a simulator
  // that starts with the reset already low sees no reset edge and clears
  // these registers only at a clock edge.
  logic control_enable;
  logic control_clk;

  assign control_enable = loaded_write || start || coder_done || (settle != '0) || (coef_release != '0)
                          || !rst_n;

  bpc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      settle <= '0;
      next_bank <= 1'b0;
      active_bank <= 1'b0;
      coef_release <= '0;
    end else begin
      coef_release <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        if (settle[bank] != '0) begin
          settle[bank] <= settle[bank] - 2'd1;
        end
      end
      if (loaded_write) begin
        loaded[in_bank] <= 1'b1;
        settle[in_bank] <= 2'd1;
      end
      if (start) begin
        active_bank <= next_bank;
        next_bank <= !next_bank;
      end
      if (coder_done) begin
        loaded[active_bank] <= 1'b0;
        coef_release[active_bank] <= 1'b1;
      end
    end
  end

  // block parameters, one clock gate per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_params
    logic        params_enable;
    logic        params_clk;
    logic [3:0]  planes;
    logic [15:0] budget;
    logic [2:0]  tag;

    assign params_enable = loaded_write && (in_bank == bank[0]);

    bpc_clock_gate u_params_gate (
      .clk         (clk),
      .enable      (params_enable),
      .test_enable (scan_en),
      .gated_clk   (params_clk)
    );

    always_ff @(posedge params_clk) begin
      planes <= in_data[19:16];
      budget <= in_data[15:0];
      tag <= in_data[22:20];
    end

    assign bank_planes[bank] = planes;
    assign bank_budget[bank] = budget;
    assign bank_tag[bank] = tag;
  end

  // stream banks, used alternately once the interleaver frees them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stream <= 1'b0;
      stream_free <= 2'b11;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (start && next_stream == bank[0]) begin
          stream_free[bank] <= 1'b0;
        end else if (stream_release[bank]) begin
          stream_free[bank] <= 1'b1;
        end
      end
      if (start) begin
        next_stream <= !next_stream;
      end
    end
  end

  // node codes
  logic [bpc_pkg::NODES-1:0][3:0] codes;

  bpc_lane_nodes u_nodes (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (node_write),
    .write_bank (in_bank),
    .write_word (in_addr[3:0]),
    .write_data (in_data),
    .read_bank  (active_bank),
    .codes      (codes)
  );

  // coefficient memory, two coefficients a word
  logic        coef_rd_en;
  logic [8:0]  coef_rd_addr;
  logic [31:0] coef_rd_data;

  bpc_coef_memory u_coef (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (coef_write),
    .wr_addr ({in_bank, in_addr}),
    .wr_data (in_data),
    .wr_mask ('1),
    .rd_en   (coef_rd_en),
    .rd_addr (coef_rd_addr),
    .rd_data (coef_rd_data)
  );

  // list memory, insignificant queue low, significant array high
  logic        list_wr_en;
  logic [8:0]  list_wr_addr;
  logic [31:0] list_wr_data;
  logic [31:0] list_wr_mask;
  logic        list_rd_en;
  logic [8:0]  list_rd_addr;
  logic [31:0] list_rd_data;

  bpc_sram_2p512x32 u_list (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (list_wr_en),
    .wr_addr (list_wr_addr),
    .wr_data (list_wr_data),
    .wr_mask (list_wr_mask),
    .rd_en   (list_rd_en),
    .rd_addr (list_rd_addr),
    .rd_data (list_rd_data)
  );

  // coder
  logic        pack_clear;
  logic [1:0]  pack_count;
  logic [1:0]  pack_bits;
  logic        pack_flush;
  logic        pack_hold;
  logic        pack_idle;
  logic [14:0] bit_count;
  logic        rec_push;
  logic        rec_push_last;
  logic [2:0]  rec_push_tag;
  logic [4:0]  rec_push_pass;
  logic [47:0] rec_push_data;
  logic        rec_full;

  bpc_lane_coder #(
    .LANE (LANE)
  ) u_coder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .block_bank        (next_bank),
    .block_stream_bank (next_stream),
    .block_planes      (bank_planes[next_bank]),
    .block_budget      (bank_budget[next_bank]),
    .block_tag         (bank_tag[next_bank]),
    .codes             (codes),
    .done              (coder_done),
    .busy              (coder_busy),
    .coef_rd_en        (coef_rd_en),
    .coef_rd_addr      (coef_rd_addr),
    .coef_rd_data      (coef_rd_data),
    .list_wr_en        (list_wr_en),
    .list_wr_addr      (list_wr_addr),
    .list_wr_data      (list_wr_data),
    .list_wr_mask      (list_wr_mask),
    .list_rd_en        (list_rd_en),
    .list_rd_addr      (list_rd_addr),
    .list_rd_data      (list_rd_data),
    .pack_clear        (pack_clear),
    .pack_count        (pack_count),
    .pack_bits         (pack_bits),
    .pack_flush        (pack_flush),
    .pack_hold         (pack_hold),
    .pack_idle         (pack_idle),
    .bit_count         (bit_count),
    .rec_push          (rec_push),
    .rec_push_last     (rec_push_last),
    .rec_push_tag      (rec_push_tag),
    .rec_push_pass     (rec_push_pass),
    .rec_push_data     (rec_push_data),
    .rec_full          (rec_full)
  );

  // packer and stream memory
  logic        stream_bank;
  logic        stream_en;
  logic        stream_wr;
  logic [8:0]  stream_addr;
  logic [63:0] stream_data;
  logic [1:0]  read_delay;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_bank <= 1'b0;
    end else if (start) begin
      stream_bank <= next_stream;
    end
  end

  bpc_lane_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (pack_clear),
    .stream_bank (stream_bank),
    .in_count    (pack_count),
    .in_bits     (pack_bits),
    .flush       (pack_flush),
    .hold        (pack_hold),
    .idle        (pack_idle),
    .bit_count   (bit_count),
    .sr_req      (sr_req),
    .sr_addr     (sr_addr),
    .stream_en   (stream_en),
    .stream_wr   (stream_wr),
    .stream_addr (stream_addr),
    .stream_data (stream_data)
  );

  bpc_sram_1p512x64 u_stream (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (stream_en),
    .wr      (stream_wr),
    .addr    (stream_addr),
    .wr_data (stream_data),
    .rd_data (sr_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], sr_req};
    end
  end

  assign sr_rvalid = read_delay[1];

  // records
  logic rec_pending;

  bpc_lane_records u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rec_push),
    .push_last (rec_push_last),
    .push_tag  (rec_push_tag),
    .push_pass (rec_push_pass),
    .push_data (rec_push_data),
    .full      (rec_full),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_last  (rec_last),
    .rec_tag   (rec_tag),
    .rec_pass  (rec_pass),
    .rec_data  (rec_data)
  );

  assign rec_pending = rec_valid;
  assign busy = (|loaded) || coder_busy || rec_pending || !pack_idle;

  // checks on the list memory; the tracking flops feed only assertions
  logic [511:0] list_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_written <= '0;
    end else if (start) begin
      list_written <= '0;
    end else if (list_wr_en) begin
      list_written[list_wr_addr] <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) list_rd_en |-> list_written[list_rd_addr])
    else $error("list read of a word not written in this block");
  assert property (@(posedge clk) disable iff (!rst_n) !(list_rd_en && list_wr_en && list_rd_addr == list_wr_addr))
    else $error("list read and write of one word in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !stream_release[next_stream])
    else $error("stream bank released while claimed");
  assert property (@(posedge clk) disable iff (!rst_n) loaded_write |-> !loaded[in_bank])
    else $error("loaded word for a bank still loaded");
  assert property (@(posedge clk) disable iff (!rst_n) coef_write |-> !(coder_busy && in_bank == active_bank))
    else $error("coefficient write to the bank being coded");

endmodule
