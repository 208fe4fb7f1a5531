// Interleaver and output stage testbench
`timescale 1ns / 1ps

module tb_out;

  localparam int NUM_LANES = 3;
  localparam int MAX_BYTES = 1175;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                       seg_valid = 1'b0;
  logic                       seg_ready;
  logic [2:0][3:0]            seg_first_plane;
  logic [2:0][4:0]            seg_passes;
  logic [2:0][14:0]           seg_bytes;
  logic [2:0][1:0]            seg_lane;
  logic [2:0]                 seg_bank;
  logic [NUM_LANES-1:0]       sr_req;
  logic [8:0]                 sr_addr;
  logic [NUM_LANES-1:0][63:0] sr_rdata;
  logic [NUM_LANES-1:0]       sr_rvalid;
  logic [NUM_LANES-1:0][1:0]  stream_release;
  logic                       ob_valid;
  logic [7:0]                 ob_data;
  logic                       ob_ready;
  logic                       out_ready = 1'b0;
  logic                       out_clk;
  logic [7:0]                 out_data;
  logic                       out_valid;
  logic                       interleave_busy;
  logic                       out_busy;

  int failures = 0;
  int checks = 0;
  int segments_sent = 0;
  int bytes_received = 0;
  int releases = 0;
  int reset_checks = 0;
  bit abort = 1'b0;
  bit ready_random = 1'b1;

  always #5 clk = !clk;

  task automatic fail(string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  bpc_interleave #(
    .NUM_LANES (NUM_LANES)
  ) u_interleave (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  bpc_out_if u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .ob_valid  (ob_valid),
    .ob_data   (ob_data),
    .ob_ready  (ob_ready),
    .out_ready (out_ready),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .busy      (out_busy)
  );

  // Stream memories: request station, memory, capture register, return station

  logic [63:0]          memory [NUM_LANES][2][256];
  logic [NUM_LANES-1:0]       station_req [4];
  logic [8:0]                 station_addr [1];
  logic [NUM_LANES-1:0][63:0] station_data [3];
  bit                   bank_busy [NUM_LANES][2];
  bit                   release_due [NUM_LANES][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        station_req[s] <= '0;
      end
    end else begin
      station_req[0] <= sr_req;
      for (int s = 1; s < 4; s++) begin
        station_req[s] <= station_req[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    station_addr[0] <= sr_addr;
    for (int i = 0; i < NUM_LANES; i++) begin
      station_data[0][i] <= memory[i][station_addr[0][8]][station_addr[0][7:0]];
    end
    station_data[1] <= station_data[0];
    station_data[2] <= station_data[1];
  end

  // cycle 1 request station, 2 memory output, 3 capture, 4 return station
  assign sr_rvalid = station_req[3];
  assign sr_rdata = station_data[2];

  // every read goes to a bank that holds a block
  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        if (sr_req[i] && !bank_busy[i][sr_addr[8]]) begin
          fail($sformatf("read from lane %0d bank %0d, which holds no block", i, sr_addr[8]));
        end
      end
    end
  end

  // Expected bytes

  logic [7:0] ob_expected [$];
  int         ob_tag [$];
  logic [7:0] port_expected [$];
  int         segment_number = 0;

  // Descriptors

  bit lane_bank [NUM_LANES];

  task automatic make_descriptor(output logic [2:0][14:0] counts);
    int order [3];
    order = '{0, 1, 2};
    order.shuffle();
    for (int k = 0; k < 3; k++) begin
      int pick;
      pick = $urandom_range(9);
      case (pick)
        0: counts[k] = 15'd0;
        1: counts[k] = 15'd1;
        2: counts[k] = 15'($urandom_range(7, 9));
        3: counts[k] = 15'(MAX_BYTES);
        4: counts[k] = 15'($urandom_range(10, 40));
        default: counts[k] = 15'($urandom_range(1, 300));
      endcase
      seg_first_plane[k] = 4'($urandom_range(15));
      seg_passes[k] = 5'($urandom_range(30));
      seg_bytes[k] = counts[k];
      seg_lane[k] = 2'(order[k]);
      seg_bank[k] = lane_bank[order[k]];
    end
  endtask

  task automatic fill_and_expect();
    logic [95:0] header;
    header = {8'h1A, 8'hCF, 8'(segment_number),
              seg_first_plane[0], seg_passes[0], seg_bytes[0],
              seg_first_plane[1], seg_passes[1], seg_bytes[1],
              seg_first_plane[2], seg_passes[2], seg_bytes[2]};
    for (int b = 0; b < 12; b++) begin
      ob_expected.push_back(header[95 - 8 * b -: 8]);
      ob_tag.push_back(-1);
      port_expected.push_back(header[95 - 8 * b -: 8]);
    end
    for (int k = 0; k < 3; k++) begin
      int lane;
      int bank;
      lane = int'(seg_lane[k]);
      bank = int'(seg_bank[k]);
      for (int b = 0; b < int'(seg_bytes[k]); b++) begin
        logic [63:0] word;
        word = memory[lane][bank][b / 8];
        ob_expected.push_back(word[63 - 8 * (b % 8) -: 8]);
        ob_tag.push_back((b == int'(seg_bytes[k]) - 1) ? (lane * 2 + bank) : -1);
        port_expected.push_back(word[63 - 8 * (b % 8) -: 8]);
      end
      if (seg_bytes[k] == 15'd0) begin
        release_due[lane][bank] = 1'b1;
      end
    end
  endtask

  // offer segments until told to stop
  task automatic offer_segments(int count);
    for (int n = 0; n < count && !abort; n++) begin
      logic [2:0][14:0] counts;
      make_descriptor(counts);
      // wait for the three banks to be released
      while (!abort && (bank_busy[seg_lane[0]][seg_bank[0]] || bank_busy[seg_lane[1]][seg_bank[1]] ||
                        bank_busy[seg_lane[2]][seg_bank[2]])) begin
        @(posedge clk);
        #1;
      end
      if (abort) begin
        break;
      end
      for (int k = 0; k < 3; k++) begin
        for (int w = 0; w < 256; w++) begin
          memory[seg_lane[k]][seg_bank[k]][w] = {$urandom, $urandom};
        end
        bank_busy[seg_lane[k]][seg_bank[k]] = 1'b1;
        lane_bank[seg_lane[k]] = !lane_bank[seg_lane[k]];
      end
      seg_valid = 1'b1;
      forever begin
        @(negedge clk);
        if (abort || seg_ready) begin
          break;
        end
      end
      if (!abort) begin
        fill_and_expect();
        segment_number = (segment_number + 1) % 256;
        segments_sent++;
      end
      @(posedge clk);
      #1;
      seg_valid = 1'b0;
      repeat ($urandom_range(3)) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  // Output byte handshake and release pulses

  always @(negedge clk) begin
    if (rst_n && ob_valid && ob_ready) begin
      checks++;
      if (ob_expected.size() == 0) begin
        fail("output byte with none expected");
      end else begin
        logic [7:0] want;
        int tag;
        want = ob_expected.pop_front();
        tag = ob_tag.pop_front();
        if (ob_data !== want) begin
          fail($sformatf("output byte %02x, expected %02x", ob_data, want));
        end
        if (tag >= 0) begin
          release_due[tag / 2][tag % 2] = 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        for (int b = 0; b < 2; b++) begin
          if (stream_release[i][b]) begin
            checks++;
            releases++;
            if (!bank_busy[i][b] || !release_due[i][b]) begin
              fail($sformatf("release of lane %0d bank %0d before its last byte", i, b));
            end
            bank_busy[i][b] = 1'b0;
            release_due[i][b] = 1'b0;
          end
        end
      end
    end
  end

  // Port bytes, taken at each rising edge of out_clk

  int  skid = 0;
  bit  ready_low = 1'b0;
  int  ready_high_cycles = 0;
  bit  segment_open = 1'b0;

  always @(negedge out_ready) begin
    ready_low = 1'b1;
    skid = 0;
  end

  always @(posedge out_ready) begin
    ready_low = 1'b0;
  end

  always @(posedge clk) begin
    ready_high_cycles = out_ready ? ready_high_cycles + 1 : 0;
  end

  always @(posedge out_clk) begin
    if (rst_n && out_valid) begin
      bytes_received++;
      checks++;
      if (ready_low) begin
        skid++;
        if (skid > 2) begin
          fail($sformatf("byte %0d sent after out_ready fell", skid));
        end
      end
      if (port_expected.size() == 0) begin
        fail("port byte with none expected");
      end else begin
        logic [7:0] want;
        want = port_expected.pop_front();
        if (out_data !== want) begin
          fail($sformatf("port byte %02x, expected %02x", out_data, want));
        end
      end
      segment_open = (port_expected.size() != 0);
    end else if (rst_n && segment_open && (ready_high_cycles > 20)) begin
      fail("gap inside a segment with out_ready high");
    end
  end

  // Port waveform: out_clk two high, three low; data only at the phase-2 edge

  logic       prev_clk = 1'b0;
  logic [7:0] prev_data = 8'd0;
  logic       prev_valid = 1'b0;
  logic       hold_before = 1'b0;
  logic       stage_before = 1'b0;
  int         since_rise = 0;
  int         high_length = 0;
  int         low_length = 0;
  int         release_edge = -1;
  int         edge_count = 0;
  bit         first_rise_pending = 1'b0;
  bit         monitor_on = 1'b0;

  // the start state is random until the first reset release
  always @(posedge rst_n) begin
    monitor_on = 1'b1;
  end

  always @(negedge clk) begin
    hold_before = u_out.hold;
    stage_before = u_out.stage_rst_n;
  end

  always @(posedge clk) begin
    logic changed;
    logic rose;
    logic fell;
    #1;
    edge_count++;
    changed = (out_data !== prev_data) || (out_valid !== prev_valid);
    rose = out_clk && !prev_clk;
    fell = !out_clk && prev_clk;
    since_rise = rose ? 0 : since_rise + 1;
    if (monitor_on && changed && !hold_before && (since_rise != 2)) begin
      fail($sformatf("out_data or out_valid changed %0d edges after out_clk rose", since_rise));
    end
    if (monitor_on && changed && rose) begin
      fail("out_clk rose at an edge where the data changed");
    end
    if (monitor_on && fell) begin
      checks++;
      if (high_length != 2) begin
        fail($sformatf("out_clk high for %0d cycles", high_length));
      end
    end
    if (monitor_on && rose) begin
      checks++;
      if (low_length < 3) begin
        fail($sformatf("out_clk low for %0d cycles", low_length));
      end
      if (low_length > 3 && !first_rise_pending) begin
        fail($sformatf("out_clk low for %0d cycles outside reset", low_length));
      end
    end
    high_length = out_clk ? (rose ? 1 : high_length + 1) : 0;
    low_length = out_clk ? 0 : (fell ? 1 : low_length + 1);

    // first rising edge two edges after the stage leaves reset
    if (monitor_on && !stage_before && u_out.stage_rst_n) begin
      release_edge = edge_count;
      first_rise_pending = 1'b1;
    end
    if (rose && first_rise_pending) begin
      reset_checks++;
      checks++;
      if (edge_count - release_edge != 2) begin
        fail($sformatf("first out_clk rise %0d edges after the stage left reset", edge_count - release_edge));
      end
      if (out_valid) begin
        fail("out_valid set at the first out_clk rise after reset");
      end
      first_rise_pending = 1'b0;
    end

    prev_clk = out_clk;
    prev_data = out_data;
    prev_valid = out_valid;
  end

  // out_ready, toggled away from the clk edges

  initial begin
    forever begin
      if (ready_random) begin
        #($urandom_range(3000, 1) * 1ns + $urandom_range(999) * 1ps);
        out_ready = !out_ready || ($urandom_range(3) == 0);
      end else begin
        out_ready = 1'b1;
        #100ns;
      end
    end
  end

  // Reset in a given output phase

  task automatic reset_in_phase(int phase);
    do begin
      @(posedge clk);
      #1;
    end while (int'(u_out.phase) != phase || !u_out.stage_rst_n);
    #3;
    abort = 1'b1;
    seg_valid = 1'b0;
    rst_n = 1'b0;
    ob_expected.delete();
    ob_tag.delete();
    port_expected.delete();
    segment_open = 1'b0;
    segment_number = 0;
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_bank[i] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_busy[i][b] = 1'b0;
        release_due[i][b] = 1'b0;
      end
    end
    repeat ($urandom_range(40, 10)) @(posedge clk);
    checks++;
    reset_checks++;
    if (out_clk || out_valid || (out_data != 8'd0)) begin
      fail("output stage not cleared in reset");
    end
    #1;
    rst_n = 1'b1;
    abort = 1'b0;
    $display("tb_out: reset in phase %0d done", phase);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((port_expected.size() != 0 || interleave_busy || out_busy) && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 400000) begin
      fail("stream did not drain");
    end
    repeat (10) @(posedge clk);
    for (int i = 0; i < NUM_LANES; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (bank_busy[i][b]) begin
          fail($sformatf("lane %0d bank %0d never released", i, b));
        end
      end
    end
  endtask

  initial begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_bank[i] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_busy[i][b] = 1'b0;
        release_due[i][b] = 1'b0;
      end
    end
    seg_first_plane = '0;
    seg_passes = '0;
    seg_bytes = '0;
    seg_lane = '0;
    seg_bank = '0;
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // full rate first, then random out_ready
    ready_random = 1'b0;
    $display("tb_out: 6 segments with out_ready high");
    offer_segments(6);
    drain();
    ready_random = 1'b1;
    $display("tb_out: 30 segments with out_ready toggling");
    offer_segments(30);
    drain();

    // reset in each phase, idle and in the middle of a segment
    for (int phase = 0; phase < 5; phase++) begin
      reset_in_phase(phase);
      fork
        offer_segments(4);
        begin
          repeat ($urandom_range(3000, 200)) @(posedge clk);
        end
      join_any
      reset_in_phase(phase);
      offer_segments(2);
      drain();
    end

    $display("tb_out: %0d segments, %0d port bytes, %0d releases, %0d reset checks",
             segments_sent, bytes_received, releases, reset_checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_out failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_out timeout");
  end

endmodule
