// Front end unit testbench
`timescale 1ns/1ps

module tb_front;

  localparam int NUM_LANES = 3;
  localparam int LANE_WORD = 43;
  localparam real IN_HALF = 20.0;
  localparam real CLK_HALF = 4.2515;

  typedef logic [LANE_WORD-1:0] lane_word_t;

  // clocks and resets
  logic clk;
  logic in_clk;
  logic pad_rst_n;
  logic power_up;
  logic in_rst_sync_n;
  logic core_hold;
  logic in_rst_n;
  logic core_rst_sync_n;
  logic rst_n;
  logic core_up;
  logic scan_en;
  real  clk_half;

  // input port
  logic [15:0] in_data;
  logic        in_valid;
  logic        in_ready;

  // internal buses
  logic [15:0] word_data;
  logic        word_valid;
  logic        word_ready;
  logic        fr_valid;
  logic        fr_ready;
  logic [1:0]  fr_kind;
  logic [7:0]  fr_addr;
  logic [31:0] fr_data;
  logic        error_flag;
  logic        framer_busy;
  logic [NUM_LANES-1:0]      dl_valid;
  logic [1:0]                dl_kind;
  logic                      dl_bank;
  logic [7:0]                dl_addr;
  logic [31:0]               dl_data;
  logic [NUM_LANES-1:0][1:0] coef_release;
  logic                      dispatch_busy;

  // stand-in lanes
  logic [NUM_LANES-1:0] station_valid;
  lane_word_t           station_word [NUM_LANES];
  logic [NUM_LANES-1:0] lane_valid;
  lane_word_t           lane_word [NUM_LANES];

  // checking state
  lane_word_t  expected_0 [$];
  lane_word_t  expected_1 [$];
  lane_word_t  expected_2 [$];
  logic [15:0] stream [$];
  int          stream_sent;
  bit          driver_on;
  int          gap_percent;
  int          release_min;
  int          release_max;
  int          errors;
  int          phases_passed;
  int          phases_failed;
  int          ready_stalls;
  bit          framing_watch;
  int          dump_file;
  string       dump_path;
  int          framing_settle;

  // generator model
  int          gen_block;
  logic [3:0]  gen_pending_planes;
  logic [15:0] gen_pending_budget;
  logic [3:0]  gen_segment_planes;
  logic [15:0] gen_segment_budget;
  bit          gen_lane_bank [NUM_LANES];
  bit          gen_framing;
  bit          gen_error;

  // lane model
  bit          bank_busy [NUM_LANES][2];
  int          coding_queue_0 [$];
  int          coding_queue_1 [$];
  int          coding_queue_2 [$];
  bit          coding [NUM_LANES];
  int          coding_bank [NUM_LANES];
  int          coding_count [NUM_LANES];

  // generate the clocks, clk with slow drift
  initial begin
    clk = 1'b0;
    clk_half = CLK_HALF;
    forever begin
      #(clk_half);
      clk = !clk;
    end
  end

  // drift the clk period by up to 1 percent
  initial begin
    int offset;
    forever begin
      #(1013.7);
      offset = $urandom_range(2000);
      offset = offset - 1000;
      clk_half = CLK_HALF * (1.0 + real'(offset) * 1.0e-5);
    end
  end

  initial begin
    in_clk = 1'b0;
    #(3.31);
    forever begin
      #(IN_HALF);
      in_clk = !in_clk;
    end
  end

  // synchronize the reset release in each domain
  bpc_reset_sync u_in_reset (
    .clk        (in_clk),
    .rst_n      (pad_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (in_rst_sync_n)
  );

  bpc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (pad_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  // Random power-up values can leave a reset low from time 0 without an
  // edge, so power_up raises both resets until the pad reset has fallen.
  assign in_rst_n = in_rst_sync_n || power_up;
  assign rst_n = (core_rst_sync_n || power_up) && !core_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // units under test
  bpc_in_if u_in (
    .in_clk     (in_clk),
    .in_rst_n   (in_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .core_up    (core_up),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_ready (word_ready)
  );

  bpc_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .fr_valid   (fr_valid),
    .fr_ready   (fr_ready),
    .fr_kind    (fr_kind),
    .fr_addr    (fr_addr),
    .fr_data    (fr_data),
    .error_flag (error_flag),
    .busy       (framer_busy)
  );

  bpc_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    bpc_station #(
      .WIDTH (LANE_WORD)
    ) u_disp_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .valid_in  (dl_valid[lane]),
      .data_in   ({dl_kind, dl_bank, dl_addr, dl_data}),
      .valid_out (station_valid[lane]),
      .data_out  (station_word[lane])
    );

    // lane input register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= station_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      lane_word[lane] <= station_word[lane];
    end
  end

  // Keep one queue per lane in its own variable, because pushes into an
  // array of queues from a task were lost in Verilator 5.046.
  task automatic push_expected(int lane, lane_word_t word);
    case (lane)
      0: expected_0.push_back(word);
      1: expected_1.push_back(word);
      default: expected_2.push_back(word);
    endcase
  endtask

  function automatic int expected_size(int lane);
    case (lane)
      0: return expected_0.size();
      1: return expected_1.size();
      default: return expected_2.size();
    endcase
  endfunction

  function automatic lane_word_t pop_expected(int lane);
    case (lane)
      0: return expected_0.pop_front();
      1: return expected_1.pop_front();
      default: return expected_2.pop_front();
    endcase
  endfunction

  task automatic push_coding(int lane, int bank);
    case (lane)
      0: coding_queue_0.push_back(bank);
      1: coding_queue_1.push_back(bank);
      default: coding_queue_2.push_back(bank);
    endcase
  endtask

  function automatic int coding_size(int lane);
    case (lane)
      0: return coding_queue_0.size();
      1: return coding_queue_1.size();
      default: return coding_queue_2.size();
    endcase
  endfunction

  function automatic int pop_coding(int lane);
    case (lane)
      0: return coding_queue_0.pop_front();
      1: return coding_queue_1.pop_front();
      default: return coding_queue_2.pop_front();
    endcase
  endfunction

  // report a mismatch
  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ns: ERROR %s", $realtime, text);
    end
  endtask

  function automatic string word_text(lane_word_t word);
    return $sformatf("kind %0d bank %0d addr %0d data %08h",
                     word[42:41], word[40], word[39:32], word[31:0]);
  endfunction

  // check the words that reach each lane, then code and release the bank
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_release <= '0;
      coding_queue_0.delete();
      coding_queue_1.delete();
      coding_queue_2.delete();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bank_busy[lane][0] = 1'b0;
        bank_busy[lane][1] = 1'b0;
        coding[lane] = 1'b0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        coef_release[lane] <= 2'b00;

        if (lane_valid[lane]) begin
          lane_word_t word;
          lane_word_t want;
          int bank;
          word = lane_word[lane];
          bank = int'(word[40]);
          if (dump_file != 0) begin
            $fwrite(dump_file, "lane %0d %0d %0d %0d %08h\n", lane, word[42:41], word[40], word[39:32], word[31:0]);
          end
          if (expected_size(lane) == 0) begin
            fail($sformatf("lane %0d: unexpected %s", lane, word_text(word)));
          end else begin
            want = pop_expected(lane);
            if (word !== want) begin
              fail($sformatf("lane %0d: got %s, want %s", lane, word_text(word), word_text(want)));
            end
          end
          if (word[42:41] == bpc_pkg::KIND_COEF && word[39:32] == 8'd0) begin
            if (bank_busy[lane][bank]) begin
              fail($sformatf("lane %0d: bank %0d written before its release", lane, bank));
            end
            bank_busy[lane][bank] = 1'b1;
          end
          if (word[42:41] == bpc_pkg::KIND_LOADED) begin
            push_coding(lane, bank);
          end
        end

        if (!coding[lane] && coding_size(lane) > 0) begin
          coding[lane] = 1'b1;
          coding_bank[lane] = pop_coding(lane);
          coding_count[lane] = $urandom_range(release_max, release_min);
        end else if (coding[lane]) begin
          if (coding_count[lane] == 0) begin
            coef_release[lane][coding_bank[lane]] <= 1'b1;
            bank_busy[lane][coding_bank[lane]] = 1'b0;
            coding[lane] = 1'b0;
          end else begin
            coding_count[lane]--;
          end
        end
      end
    end
  end

  // drive the input port with random gaps and watch in_ready
  initial begin
    logic transfer;
    in_valid = 1'b0;
    in_data = '0;
    forever begin
      @(negedge in_clk);
      transfer = in_valid && in_ready;
      if (!pad_rst_n && in_ready) begin
        fail("in_ready high during reset");
      end
      if (!rst_n && in_ready) begin
        fail("in_ready high while the core is in reset");
      end
      if (in_valid && !in_ready && rst_n && in_rst_n) begin
        ready_stalls++;
      end
      if (framing_watch && error_flag) begin
        if (framing_settle < 8) begin
          framing_settle++;
        end else if (!in_ready) begin
          fail("in_ready low after a framing error");
        end
      end

      @(posedge in_clk);
      if (transfer) begin
        stream_sent++;
      end

      #(5.0);
      if (in_valid && !transfer && driver_on) begin
        in_valid = 1'b1;
      end else if (driver_on && stream_sent < stream.size() && $urandom_range(99) >= gap_percent) begin
        in_valid = 1'b1;
        in_data = stream[stream_sent];
      end else begin
        in_valid = 1'b0;
        in_data = 16'($urandom);
      end
    end
  end

  // node codes by the octree of the coding rules
  function automatic logic [3:0] code_of(logic [14:0] bits);
    logic [3:0] code;
    code = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (bits[bit_index]) begin
        code = 4'(bit_index + 1);
      end
    end
    return code;
  endfunction

  function automatic logic [3:0] cube_code(logic [14:0] magnitude [512], int b0, int r0, int c0, int edge_size);
    logic [14:0] bits;
    bits = '0;
    for (int b = b0; b < b0 + edge_size; b++) begin
      for (int r = r0; r < r0 + edge_size; r++) begin
        for (int c = c0; c < c0 + edge_size; c++) begin
          bits = bits | magnitude[b * 64 + r * 8 + c];
        end
      end
    end
    return code_of(bits);
  endfunction

  task automatic node_reference(input logic [14:0] magnitude [512], output logic [3:0] codes [80]);
    for (int node = 0; node < 80; node++) begin
      codes[node] = 4'd0;
    end
    codes[0] = cube_code(magnitude, 0, 0, 0, 8);
    for (int k = 0; k < 8; k++) begin
      int b1;
      int r1;
      int c1;
      b1 = 4 * ((k >> 2) & 1);
      r1 = 4 * ((k >> 1) & 1);
      c1 = 4 * (k & 1);
      codes[1 + k] = cube_code(magnitude, b1, r1, c1, 4);
      for (int j = 0; j < 8; j++) begin
        codes[9 + 8 * k + j] = cube_code(magnitude, b1 + 2 * ((j >> 2) & 1),
                                         r1 + 2 * ((j >> 1) & 1), c1 + 2 * (j & 1), 2);
      end
    end
  endtask

  // generator model
  task automatic gen_reset();
    gen_block = 0;
    gen_pending_planes = bpc_pkg::PLANES_RESET;
    gen_pending_budget = bpc_pkg::BUDGET_RESET;
    gen_segment_planes = bpc_pkg::PLANES_RESET;
    gen_segment_budget = bpc_pkg::BUDGET_RESET;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      gen_lane_bank[lane] = 1'b0;
    end
    expected_0.delete();
    expected_1.delete();
    expected_2.delete();
    gen_framing = 1'b0;
    gen_error = 1'b0;
    if (dump_file != 0) begin
      $fwrite(dump_file, "reset\n");
    end
    stream.delete();
    stream_sent = 0;
  endtask

  task automatic add_config(logic [3:0] planes, logic [15:0] budget);
    stream.push_back({4'd1, 8'($urandom), planes});
    stream.push_back(budget);
    if (!gen_framing) begin
      if (planes == 4'd0 || budget < 16'd12) begin
        gen_error = 1'b1;
      end else begin
        gen_pending_planes = planes;
        gen_pending_budget = budget;
      end
    end
  endtask

  function automatic logic [15:0] random_coef(int style, int index);
    int width;
    case (style)
      0: return 16'd0;
      1: return 16'($urandom);
      2: begin
        if ($urandom_range(15) != 0) begin
          return 16'd0;
        end
        width = $urandom_range(15, 1);
        return 16'($urandom_range((1 << width) - 1)) * (($urandom_range(1) == 1) ? -16'sd1 : 16'sd1);
      end
      3: begin
        width = $urandom_range(15);
        return 16'($urandom_range((1 << width) - 1)) * (($urandom_range(1) == 1) ? -16'sd1 : 16'sd1);
      end
      5: begin
        if (index % 255 == 0 || $urandom_range(2) == 0) begin
          return {4'd4, 12'($urandom)};
        end
        return 16'($urandom_range(300));
      end
      default: begin
        case (index % 8)
          0: return 16'h8000;
          1: return 16'h7FFF;
          2: return 16'hFFFF;
          3: return 16'h8001;
          4: return 16'h0001;
          default: return 16'($urandom_range(3)) << (index % 13);
        endcase
      end
    endcase
  endfunction

  task automatic add_block(int style);
    logic [15:0] coef [512];
    logic [14:0] magnitude [512];
    logic [15:0] sign_magnitude [512];
    logic [3:0]  codes [80];
    int          lane;
    logic        bank;
    logic [31:0] data;

    stream.push_back({4'd2, 12'($urandom)});
    for (int index = 0; index < 512; index++) begin
      coef[index] = random_coef(style, index);
      stream.push_back(coef[index]);
      if (coef[index] == 16'h8000) begin
        magnitude[index] = 15'h7FFF;
      end else if (coef[index][15]) begin
        magnitude[index] = 15'(-coef[index]);
      end else begin
        magnitude[index] = coef[index][14:0];
      end
      sign_magnitude[index] = {coef[index][15], magnitude[index]};
    end
    if (gen_framing) begin
      return;
    end

    // expected words of the block
    lane = gen_block % NUM_LANES;
    bank = gen_lane_bank[lane];
    gen_lane_bank[lane] = !bank;
    if (gen_block % 3 == 0) begin
      gen_segment_planes = gen_pending_planes;
      gen_segment_budget = gen_pending_budget;
    end
    for (int word = 0; word < 256; word++) begin
      push_expected(lane, {bpc_pkg::KIND_COEF, bank, 8'(word),
                                sign_magnitude[2 * word + 1], sign_magnitude[2 * word]});
    end
    node_reference(magnitude, codes);
    for (int word = 0; word < bpc_pkg::NODE_WORDS; word++) begin
      for (int k = 0; k < 8; k++) begin
        data[4 * k +: 4] = codes[8 * word + k];
      end
      push_expected(lane, {bpc_pkg::KIND_NODE, bank, 8'(word), data});
    end
    data = {9'd0, 1'((gen_block / 3) % 2), 2'(gen_block % 3), gen_segment_planes, gen_segment_budget};
    push_expected(lane, {bpc_pkg::KIND_LOADED, bank, 8'd0, data});
    gen_block++;
  endtask

  task automatic add_bad_header();
    logic [3:0] packet_type;
    do begin
      packet_type = 4'($urandom);
    end while (packet_type == 4'd1 || packet_type == 4'd2 || packet_type == 4'd4);
    stream.push_back({packet_type, 12'($urandom)});
    gen_framing = 1'b1;
    gen_error = 1'b1;
  endtask

  task automatic add_clear();
    stream.push_back({4'd4, 12'($urandom)});
    if (!gen_framing) begin
      gen_error = 1'b0;
    end
  endtask

  task automatic add_noise(int count);
    for (int index = 0; index < count; index++) begin
      stream.push_back(16'($urandom));
    end
  endtask

  // reset the chip
  task automatic chip_reset();
    driver_on = 1'b0;
    #(17.3 + real'($urandom_range(4000)) / 100.0);
    pad_rst_n = 1'b0;
    repeat (10) @(posedge in_clk);
    #(real'($urandom_range(3000)) / 100.0);
    gen_reset();
    pad_rst_n = 1'b1;
    wait (in_ready);
  endtask

  function automatic int expected_words();
    int total;
    total = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      total += expected_size(lane);
    end
    return total;
  endfunction

  // send the stream and wait for every expected word
  task automatic run_stream(int timeout_us);
    realtime start;
    start = $realtime;
    if (dump_file != 0) begin
      foreach (stream[index]) begin
        $fwrite(dump_file, "word %04h\n", stream[index]);
      end
    end
    driver_on = 1'b1;
    while ((stream_sent < stream.size() || expected_words() > 0) && $realtime - start < timeout_us * 1000.0) begin
      #(1000.0);
    end
    if (stream_sent < stream.size()) begin
      fail($sformatf("timeout: %0d of %0d words sent", stream_sent, stream.size()));
    end
    if (expected_words() > 0) begin
      fail($sformatf("timeout: %0d words missing at the lanes", expected_words()));
    end
    repeat (200) @(posedge clk);
    driver_on = 1'b0;
  endtask

  task automatic finish_phase(string name, int errors_before);
    if (error_flag !== gen_error) begin
      fail($sformatf("error_flag %0b, want %0b", error_flag, gen_error));
    end
    if (errors == errors_before) begin
      phases_passed++;
      $display("%t ns: phase %s passed (%0d blocks)", $realtime, name, gen_block);
      $fflush;
    end else begin
      phases_failed++;
      $display("%t ns: phase %s FAILED with %0d errors", $realtime, name, errors - errors_before);
    end
  endtask

  // configurations latched per segment
  task automatic phase_configs();
    int errors_before;
    errors_before = errors;
    $display("%t ns: phase configs", $realtime);
    $fflush;
    chip_reset();
    gap_percent = 20;
    release_min = 20;
    release_max = 400;
    for (int block = 0; block < 12; block++) begin
      if (block == 1) begin
        add_config(4'd7, 16'd1000);
      end
      if (block == 4) begin
        add_config(4'd15, 16'd12);
      end
      if (block == 5) begin
        add_config(4'd1, 16'd65535);
      end
      if (block == 9) begin
        add_config(4'd3, 16'd3022);
        add_config(4'd9, 16'd777);
      end
      add_block(block % 5);
    end
    run_stream(2000);
    finish_phase("configs", errors_before);
  endtask

  // bad configurations are dropped and flagged, one rule at a time
  task automatic phase_dropped(bit by_planes);
    int errors_before;
    string name;
    errors_before = errors;
    name = by_planes ? "dropped_planes" : "dropped_budget";
    $display("%t ns: phase %s", $realtime, name);
    chip_reset();
    gap_percent = 50;
    release_min = 0;
    release_max = 100;
    add_block(3);
    add_block(2);
    add_block(1);
    if (by_planes) begin
      add_config(4'd0, 16'd2000);
    end else begin
      add_config(4'd5, 16'd11);
    end
    add_block(3);
    add_config(4'd4, 16'd500);
    add_block(0);
    add_block(3);
    if (by_planes) begin
      add_config(4'd0, 16'd12);
    end else begin
      add_config(4'd6, 16'd0);
    end
    add_block(4);
    add_config(4'd15, 16'd12);
    add_block(1);
    add_block(2);
    add_block(3);
    run_stream(2000);
    finish_phase(name, errors_before);
  endtask

  // slow lanes fill their banks and in_ready must fall
  task automatic phase_lanes_full();
    int errors_before;
    errors_before = errors;
    $display("%t ns: phase lanes_full", $realtime);
    chip_reset();
    gap_percent = 0;
    release_min = 9000;
    release_max = 15000;
    ready_stalls = 0;
    for (int block = 0; block < 15; block++) begin
      add_block(3);
    end
    run_stream(4000);
    $display("%t ns: in_ready low for %0d in_clk cycles with a word waiting", $realtime, ready_stalls);
    if (ready_stalls < 1000) begin
      fail("in_ready did not hold off the input while the lanes were full");
    end
    finish_phase("lanes_full", errors_before);
  endtask

  // reset in the middle of a block, then a core reset held alone
  task automatic phase_reset();
    int errors_before;
    int cut;
    errors_before = errors;
    $display("%t ns: phase reset", $realtime);
    chip_reset();
    gap_percent = 10;
    release_min = 500;
    release_max = 3000;
    for (int block = 0; block < 6; block++) begin
      add_block(3);
    end
    cut = $urandom_range(2000, 600);
    driver_on = 1'b1;
    wait (stream_sent >= cut);
    #(real'($urandom_range(4000)) / 100.0);
    $display("%t ns: reset after %0d words", $realtime, stream_sent);
    pad_rst_n = 1'b0;
    driver_on = 1'b0;
    repeat (9) @(posedge in_clk);
    gen_reset();

    // hold the core in reset after the input side is out
    core_hold = 1'b1;
    #(real'($urandom_range(3000)) / 100.0);
    pad_rst_n = 1'b1;
    repeat (20) @(posedge in_clk);
    if (in_ready) begin
      fail("in_ready high with the core held in reset");
    end
    core_hold = 1'b0;
    repeat (8) @(posedge in_clk);
    if (!in_ready) begin
      fail("in_ready still low after the core left reset");
    end
    if (error_flag) begin
      fail("error_flag survived the reset");
    end

    add_config(4'd2, 16'd100);
    for (int block = 0; block < 5; block++) begin
      add_block(block % 5);
    end
    run_stream(2000);
    finish_phase("reset", errors_before);
  endtask

  // a framing error discards everything after it
  task automatic phase_framing();
    int errors_before;
    errors_before = errors;
    $display("%t ns: phase framing", $realtime);
    chip_reset();
    gap_percent = 15;
    release_min = 100;
    release_max = 2000;
    add_block(3);
    add_config(4'd8, 16'd900);
    add_block(1);
    add_block(2);
    add_block(3);
    add_bad_header();
    add_block(3);
    add_config(4'd3, 16'd300);
    add_noise(3000);
    framing_settle = 0;
    framing_watch = 1'b1;
    run_stream(2000);
    framing_watch = 1'b0;
    finish_phase("framing", errors_before);
  endtask

  // error clears between packets, with type-4 budgets and coefficients
  task automatic phase_clear();
    int errors_before;
    errors_before = errors;
    $display("%t ns: phase clear", $realtime);
    chip_reset();
    gap_percent = 25;
    release_min = 50;
    release_max = 1500;
    add_clear();
    add_block(3);
    add_config(4'd6, 16'h4A5C);
    add_clear();
    add_block(5);
    add_block(1);
    add_config(4'd0, 16'h4003);
    add_config(4'd10, 16'h4FFF);
    add_block(5);
    add_clear();
    add_clear();
    add_block(2);
    add_config(4'd5, 16'd11);
    add_block(5);
    add_clear();
    add_block(0);
    add_block(3);
    run_stream(1000);
    finish_phase("clear", errors_before);
  endtask

  // clears after a framing error are discarded with everything else
  task automatic phase_clear_after_framing();
    int errors_before;
    errors_before = errors;
    $display("%t ns: phase clear_after_framing", $realtime);
    chip_reset();
    gap_percent = 15;
    release_min = 100;
    release_max = 800;
    add_block(2);
    add_config(4'd0, 16'd900);
    add_clear();
    add_block(1);
    add_block(5);
    add_bad_header();
    add_clear();
    add_block(5);
    for (int index = 0; index < 40; index++) begin
      add_clear();
      add_noise(10);
    end
    run_stream(1000);
    finish_phase("clear_after_framing", errors_before);
  endtask

  // stop a run that hangs
  initial begin
    #(40.0e6);
    $display("front: 0 passed, 1 failed");
    $fatal(1, "watchdog: simulation ran past 40 ms");
  end

  initial begin
    $timeformat(-9, 1, "", 12);

    // force the accumulator clock on as in scan
    scan_en = $test$plusargs("scan_en") ? 1'b1 : 1'b0;

    // record the stream and the lane words for the model check
    dump_file = 0;
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump_file = $fopen(dump_path, "w");
    end

    // give every reset a falling edge
    power_up = 1'b1;
    pad_rst_n = 1'b1;
    core_hold = 1'b0;
    #(1.0);
    pad_rst_n = 1'b0;
    #(1.0);
    power_up = 1'b0;
    driver_on = 1'b0;
    framing_watch = 1'b0;
    errors = 0;
    phases_passed = 0;
    phases_failed = 0;
    gap_percent = 0;
    release_min = 0;
    release_max = 0;
    gen_reset();

    phase_configs();
    phase_dropped(1'b0);
    phase_dropped(1'b1);
    phase_lanes_full();
    phase_reset();
    phase_framing();
    phase_clear();
    phase_clear_after_framing();

    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("front: %0d passed, %0d failed", phases_passed, phases_failed);
    if (phases_failed > 0) begin
      $fatal(1, "front unit test failed");
    end
    $finish;
  end

endmodule
