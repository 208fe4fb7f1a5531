// Allocator testbench
`timescale 1ns / 1ps

module tb_alloc;

  localparam int NUM_LANES = 3;
  localparam int STRIDE = 128;
  localparam int RECORDS = 32;
  localparam int MAX_SEGMENTS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [NUM_LANES-1:0]       rec_valid;
  logic [NUM_LANES-1:0]       rec_ready;
  logic [NUM_LANES-1:0]       rec_last;
  logic [NUM_LANES-1:0][2:0]  rec_tag;
  logic [NUM_LANES-1:0][4:0]  rec_pass;
  logic [NUM_LANES-1:0][47:0] rec_data;
  logic                       seg_valid;
  logic                       seg_ready = 1'b0;
  logic [2:0][3:0]            seg_first_plane;
  logic [2:0][4:0]            seg_passes;
  logic [2:0][14:0]           seg_bytes;
  logic [2:0][1:0]            seg_lane;
  logic [2:0]                 seg_bank;
  logic                       busy;

  logic [63:0] stimulus [MAX_SEGMENTS * STRIDE];
  int segments = 0;
  int gap = 3;
  int taken = 0;
  int failures = 0;
  int checks = 0;
  int cycle = 0;
  int alloc_cycles = 0;
  int alloc_max = 0;
  int alloc_total = 0;
  logic alloc_running = 1'b0;

  // per lane drive, packed below
  logic        lane_valid [NUM_LANES];
  logic        lane_last [NUM_LANES];
  logic [2:0]  lane_tag [NUM_LANES];
  logic [4:0]  lane_pass [NUM_LANES];
  logic [47:0] lane_data [NUM_LANES];

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_pack
    assign rec_valid[i] = lane_valid[i];
    assign rec_last[i] = lane_last[i];
    assign rec_tag[i] = lane_tag[i];
    assign rec_pass[i] = lane_pass[i];
    assign rec_data[i] = lane_data[i];
  end

  bpc_alloc #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .busy            (busy)
  );

  // Lanes

  function automatic logic [63:0] block_info(int segment, int block);
    return stimulus[segment * STRIDE + 1 + block];
  endfunction

  task automatic idle_cycles(int lane);
    if (gap > 0) begin
      repeat ($urandom_range(gap)) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  task automatic send(int lane, logic last, logic [2:0] tag, logic [4:0] pass, logic [47:0] data);
    lane_valid[lane] = 1'b1;
    lane_last[lane] = last;
    lane_tag[lane] = tag;
    lane_pass[lane] = pass;
    lane_data[lane] = data;
    forever begin
      @(negedge clk);
      if (rec_ready[lane]) begin
        break;
      end
    end
    @(posedge clk);
    #1;
    lane_valid[lane] = 1'b0;
    lane_tag[lane] = 3'bx;
    lane_data[lane] = 48'bx;
  endtask

  // lane k codes block k of every segment, and may start a segment only
  // once the descriptor two segments back has been taken
  task automatic run_lane(int lane);
    logic [63:0] info;
    logic [2:0]  tag;
    int          count;
    for (int n = 0; n < segments; n++) begin
      while (taken < n - 1) begin
        @(posedge clk);
        #1;
      end
      info = block_info(n, lane);
      count = int'(info[36:32]);
      tag = {1'(n % 2), 2'(lane)};
      for (int p = 1; p <= count; p++) begin
        idle_cycles(lane);
        send(lane, 1'b0, tag, 5'(p), stimulus[n * STRIDE + RECORDS + RECORDS * lane + p - 1][47:0]);
      end
      idle_cycles(lane);
      send(lane, 1'b1, tag, 5'd0,
           {4'd0, info[43:40], info[36:32], info[28], 2'(info[25:24]), 16'd0,
            stimulus[n * STRIDE][15:0]});
    end
  endtask

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    initial begin
      lane_valid[i] = 1'b0;
      lane_last[i] = 1'b0;
      lane_tag[i] = 3'd0;
      lane_pass[i] = 5'd0;
      lane_data[i] = 48'd0;
      wait (rst_n);
      @(posedge clk);
      #1;
      run_lane(i);
    end
  end

  // Descriptor check

  initial begin
    forever begin
      @(posedge clk);
      #1;
      seg_ready = ($urandom_range(3) != 0);
    end
  end

  always @(negedge clk) begin
    if (rst_n && seg_valid && seg_ready) begin
      for (int k = 0; k < 3; k++) begin
        logic [63:0] info;
        info = block_info(taken, k);
        checks++;
        if ((seg_first_plane[k] !== info[43:40]) || (seg_passes[k] !== info[20:16]) ||
            (seg_bytes[k] !== info[14:0]) || (seg_lane[k] !== info[25:24]) ||
            (seg_bank[k] !== info[28])) begin
          failures++;
          $display("FAIL segment %0d block %0d: got plane %0d passes %0d bytes %0d lane %0d bank %0d, expected plane %0d passes %0d bytes %0d lane %0d bank %0d",
                   taken, k, seg_first_plane[k], seg_passes[k], seg_bytes[k], seg_lane[k], seg_bank[k],
                   info[43:40], info[20:16], info[14:0], info[25:24], info[28]);
        end
      end
      taken++;
    end
  end

  // measure allocation time, from leaving idle to the offer
  always @(posedge clk) begin
    if (rst_n) begin
      if (!alloc_running && busy && !seg_valid && (int'(dut.state) != 0)) begin
        alloc_running <= 1'b1;
        alloc_cycles <= 1;
      end else if (alloc_running && seg_valid) begin
        alloc_running <= 1'b0;
        alloc_total <= alloc_total + alloc_cycles;
        if (alloc_cycles > alloc_max) begin
          alloc_max <= alloc_cycles;
        end
      end else if (alloc_running) begin
        alloc_cycles <= alloc_cycles + 1;
      end
    end
  end

  // Run

  initial begin
    string path;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus given");
    end
    if (!$value$plusargs("segments=%d", segments)) begin
      $fatal(1, "no +segments given");
    end
    void'($value$plusargs("gap=%d", gap));
    $readmemh(path, stimulus);
    $display("tb_alloc: %0d segments, gap up to %0d cycles", segments, gap);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    fork
      begin
        wait (taken == segments);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (segments * 20000 + 10000) @(posedge clk);
        failures++;
        $display("FAIL timeout after %0d of %0d segments", taken, segments);
      end
    join_any
    if (busy) begin
      failures++;
      $display("FAIL busy still set at the end");
    end
    $display("tb_alloc: allocation cycles per segment: max %0d, mean %0d",
             alloc_max, alloc_total / ((taken > 0) ? taken : 1));
    $display("tb_alloc: %0d descriptors, %0d block checks", taken, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_alloc failed");
    end
    $finish;
  end

endmodule
