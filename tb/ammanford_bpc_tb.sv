// Chip-level testbench
`timescale 1ns/1ps

module ammanford_bpc_tb;

  // chip ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_clk = 1'b0;
  logic [15:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        out_clk;
  logic [7:0]  out_data;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        status_busy;
  logic        status_error;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  // clock of the input port
  wire         input_clk = in_clk;

  ammanford_bpc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_clk       (in_clk),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_clk      (out_clk),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .status_busy  (status_busy),
    .status_error (status_error),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  localparam longint IN_PERIOD_PS = 40000;
  localparam longint DRIVE_PS = 4000;
  localparam longint SAMPLE_PS = 1000;
  localparam longint RESET_PS = 320000;
  localparam longint BUSY_LAG_PS = 200000;
  localparam longint STALL_LIMIT_PS = 400_000_000;
  localparam longint DRAIN_PS = 10_000_000;
  localparam longint EDGE_MARGIN_PS = 300;
  localparam longint TOLERANCE_PS = 2;
  localparam int     MAX_FAILURES = 5;
  localparam int     LANE_BANK_BLOCKS = 6;

  // a stalled block: 2 coefficients in the framer, 1 at the FIFO read port,
  // and 15 or 16 in the 16-entry FIFO
  localparam int     STALL_WORDS = 18;

  // run settings
  string  test_name = "";
  string  case_name = "";
  string  next_case = "";
  string  cases_dir = "";
  int     seed = 1;
  real    period_ns = 8.503;
  bit     gaps_on = 1'b0;
  bit     toggle_on = 1'b0;
  longint clk_period_ps = 8503;
  longint clk_start_ps = 2000;
  longint in_start_ps = 3000;
  longint input_period_ps = IN_PERIOD_PS;
  longint input_start_ps = 3000;
  longint run_limit_ps = 64'd8_000_000_000;

  // run state
  int     failures = 0;
  bit     armed = 1'b0;
  longint clk_rises = 0;
  longint t_progress = 0;
  longint unsigned random_state[4] = '{default: 64'h0};

  localparam int RANDOM_GAPS = 0;
  localparam int RANDOM_READY = 1;
  localparam int RANDOM_DATA = 2;
  localparam int RANDOM_PHASE = 3;

  // Copy $realtime to a variable before scaling it, because Verilator 5.046
  // truncates it to whole ns when it is used inside an expression.
  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  function automatic real us(longint t);
    return real'(t) / 1.0e6;
  endfunction

  task automatic wait_ps(longint delay);
    if (delay > 0) #(real'(delay) / 1000.0);
  endtask

  // xorshift64, one state per stimulus stream so that streams stay independent
  function automatic longint unsigned next_random(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic longint random_range(int stream, longint low, longint high);
    return low + longint'(next_random(stream) % longint'(high - low + 1));
  endfunction

  // failure reporting
  task automatic end_run();
    $display("[%10.3f us] %0d check(s) failed", us(now_ps()), failures);
    $fatal(1, "BENCH FAIL");
  endtask

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%10.3f us] %s: %s", us(now_ps()), test_name, message);
  endfunction

  always @(failures) if (failures >= MAX_FAILURES) end_run();

  // clock edges are at known times, which the timing checks rely on
  function automatic bit on_clk_edge(longint t);
    longint offset;
    offset = (t - clk_start_ps) % clk_period_ps;
    return t >= clk_start_ps && (offset <= TOLERANCE_PS || offset >= clk_period_ps - TOLERANCE_PS);
  endfunction

  // the input side runs on in_clk, or on clk in test mode
  function automatic bit on_input_edge(longint t);
    longint offset;
    offset = (t - input_start_ps) % input_period_ps;
    return t >= input_start_ps && (offset <= TOLERANCE_PS || offset >= input_period_ps - TOLERANCE_PS);
  endfunction

  function automatic longint next_clk_edge(longint t, int count);
    longint n;
    n = (t - clk_start_ps) / clk_period_ps + 1;
    return clk_start_ps + (n + count - 1) * clk_period_ps;
  endfunction

  function automatic longint next_input_edge(longint t, int count);
    longint n;
    n = (t - input_start_ps) / input_period_ps + 1;
    return input_start_ps + (n + count - 1) * input_period_ps;
  endfunction

  // move an asynchronous event off the clock edges so that the checks stay exact
  function automatic longint clear_of_edges(longint t);
    longint clk_offset, in_offset;
    for (int i = 0; i < 8; i++) begin
      clk_offset = (t - clk_start_ps) % clk_period_ps;
      in_offset = (t - input_start_ps) % input_period_ps;
      if ((clk_offset < EDGE_MARGIN_PS || clk_offset > clk_period_ps - EDGE_MARGIN_PS) ||
          (in_offset < EDGE_MARGIN_PS || in_offset > input_period_ps - EDGE_MARGIN_PS))
        t += EDGE_MARGIN_PS;
      else
        break;
    end
    return t;
  endfunction

  // case files

  int file_values[$];

  // read a comment line, the count, then the hex values
  function automatic bit read_case_file(string path);
    int    fd, value, count_dec, count_hex, got;
    string line, token;
    bit    have_count;
    file_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    have_count = 0;
    forever begin
      if ($fgets(line, fd) == 0) break;
      if ($sscanf(line, "%s", token) != 1) continue;
      if (token.getc(0) == "#" || token.getc(0) == "/") continue;
      got = $sscanf(token, "%d", count_dec);
      if (got != 1) count_dec = -1;
      got = $sscanf(token, "%h", count_hex);
      if (got != 1) count_hex = -1;
      have_count = 1;
      break;
    end
    while ($fscanf(fd, "%h", value) == 1) file_values.push_back(value);
    $fclose(fd);
    if (!have_count) begin
      fail($sformatf("%s holds no count line", path));
      return 0;
    end
    if (file_values.size() != count_dec && file_values.size() != count_hex) begin
      fail($sformatf("%s announces %0d values but holds %0d", path, count_dec, file_values.size()));
      return 0;
    end
    return 1;
  endfunction

  // optional case files
  function automatic bit case_file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // input side of the stream being fed
  string  feed_case = "";
  int     feed_words[$];
  int     feed_headers[$];
  int     feed_segments = 0;
  int     word_index = 0;
  int     header_index = 0;
  longint header_times[$];
  int     feed_epoch = 0;
  int     clear_headers[$];
  int     clear_index = 0;

  // output side of the stream being checked
  string  check_case = "";
  logic [7:0] expect_bytes[$];
  int     segment_ends[$];
  int     expect_status = 0;
  bit     expect_held = 1'b0;
  int     byte_index = 0;
  int     segment_index = 0;
  logic [7:0] skid_bytes[$];
  bit     stream_open = 1'b0;
  bit     error_steps_on = 1'b0;
  int     expect_error_steps[$];
  int     error_step = 0;
  int     error_falls = 0;

  // load a case into the feed and the expectations of the next stream
  task automatic load_stream(string name);
    int i, blocks, length, position;
    feed_case = name;
    check_case = name;
    feed_words.delete();
    feed_headers.delete();
    header_times.delete();
    expect_bytes.delete();
    segment_ends.delete();
    word_index = 0;
    header_index = 0;
    byte_index = 0;
    segment_index = 0;
    expect_status = 0;
    feed_epoch++;
    clear_headers.delete();
    clear_index = 0;
    error_steps_on = 1'b0;
    expect_error_steps.delete();
    error_step = 0;
    error_falls = 0;

    if (!read_case_file({cases_dir, "/", name, ".in.hex"})) end_run();
    foreach (file_values[k]) feed_words.push_back(file_values[k] & 16'hFFFF);
    if (!read_case_file({cases_dir, "/", name, ".out.hex"})) end_run();
    foreach (file_values[k]) expect_bytes.push_back(file_values[k][7:0]);
    if (!read_case_file({cases_dir, "/", name, ".status.hex"})) end_run();
    if (file_values.size() != 1) begin
      fail($sformatf("%s.status.hex must hold one value", name));
      end_run();
    end
    expect_status = file_values[0];

    // status_error changes, for the cases that list them
    if (case_file_exists({cases_dir, "/", name, ".error.hex"})) begin
      if (!read_case_file({cases_dir, "/", name, ".error.hex"})) end_run();
      foreach (file_values[k]) expect_error_steps.push_back(file_values[k]);
      error_steps_on = 1'b1;
    end

    // find the block headers up to a framing error
    i = 0;
    blocks = 0;
    while (i < feed_words.size()) begin
      if (feed_words[i][15:12] == 4'd1) begin
        i += 2;
      end else if (feed_words[i][15:12] == 4'd2) begin
        feed_headers.push_back(i);
        blocks++;
        i += 513;
      end else if (feed_words[i][15:12] == 4'd4) begin
        clear_headers.push_back(i);
        i += 1;
      end else begin
        break;
      end
    end
    expect_held = feed_headers.size() % 3 != 0;
    if (i > feed_words.size()) blocks--;
    feed_segments = blocks / 3;

    // split the expected bytes into segments
    position = 0;
    while (position < expect_bytes.size()) begin
      if (position + 12 > expect_bytes.size() ||
          expect_bytes[position] != 8'h1A || expect_bytes[position + 1] != 8'hCF) begin
        fail($sformatf("case %s: no segment header at expected byte %0d", name, position));
        end_run();
      end
      length = 12;
      for (int b = 0; b < 3; b++)
        length += {expect_bytes[position + 4 + 3 * b][6:0], expect_bytes[position + 5 + 3 * b]};
      position += length;
      segment_ends.push_back(position);
    end
    if (position != expect_bytes.size()) begin
      fail($sformatf("case %s: the last expected segment runs past the end of the file", name));
      end_run();
    end
    if (segment_ends.size() != feed_segments) begin
      fail($sformatf("case %s: %0d segments expected but the input completes %0d",
                     name, segment_ends.size(), feed_segments));
      end_run();
    end
    $display("[%10.3f us] case %s: %0d words, %0d blocks, %0d bytes in %0d segments, status_error %0d",
             us(now_ps()), name, feed_words.size(), blocks, expect_bytes.size(),
             segment_ends.size(), expect_status);
    if (clear_headers.size() > 0 || error_steps_on)
      $display("[%10.3f us] case %s: %0d clear header(s), %0s status_error changes listed",
               us(now_ps()), name, clear_headers.size(),
               error_steps_on ? $sformatf("%0d", expect_error_steps.size()) : "no");
  endtask

  // clocks

  task automatic run_clk();
    longint high;
    high = clk_period_ps / 2;
    wait_ps(clk_start_ps);
    forever begin
      clk = 1'b1;
      wait_ps(high);
      clk = 1'b0;
      wait_ps(clk_period_ps - high);
    end
  endtask

  task automatic run_in_clk();
    wait_ps(in_start_ps);
    forever begin
      in_clk = 1'b1;
      wait_ps(IN_PERIOD_PS / 2);
      in_clk = 1'b0;
      wait_ps(IN_PERIOD_PS / 2);
    end
  endtask

  always @(posedge clk) clk_rises++;

  // reset

  longint t_reset_fall = -1;
  longint t_reset_rise = -1;
  longint ready_release_ps = -1;
  longint clk_rises_at_release = 0;
  int     first_rise_edges = 6;
  bit     reset_window = 1'b0;
  bit     first_rise_pending = 1'b0;

  // hold rst_n low for the minimum length, then start the next stream
  task automatic apply_reset(string next_case);
    longint t;

    // Start high for 1 ns, so the first reset has a falling edge: from a
    // random power-up state, flops behind a stopped clock gate are cleared
    // only by the edge of their asynchronous reset.
    if (now_ps() == 0) begin
      wait_ps(1000);
    end

    t_reset_fall = now_ps();
    rst_n = 1'b0;
    reset_window = 1'b1;
    first_rise_pending = 1'b0;

    // keep the old stream's next two bytes for the transfers still allowed
    skid_bytes.delete();
    for (int k = byte_index; k < expect_bytes.size() && k < byte_index + 2; k++)
      skid_bytes.push_back(expect_bytes[k]);
    stream_open = 1'b0;
    load_stream(next_case);

    // Judge in_ready from the second reset on, since from a random power-up
    // state an asynchronous clear that is already low gives the model no edge.
    wait_ps(1000);
    if (armed && in_ready !== 1'b0) fail($sformatf("in_ready is %b 1 ns after rst_n fell", in_ready));

    t = clear_of_edges(t_reset_fall + RESET_PS);
    wait_ps(t - now_ps());
    if (out_clk !== 1'b0 || out_valid !== 1'b0 || out_data !== 8'h00)
      fail($sformatf("at the end of reset out_clk %b out_valid %b out_data %h, expected all 0",
                     out_clk, out_valid, out_data));
    if (status_busy !== 1'b0 || status_error !== 1'b0)
      fail($sformatf("at the end of reset status_busy %b status_error %b, expected 0",
                     status_busy, status_error));
    if (in_ready !== 1'b0) fail($sformatf("in_ready is %b at the end of reset", in_ready));

    rst_n = 1'b1;
    t_reset_rise = now_ps();
    clk_rises_at_release = clk_rises;
    ready_release_ps = next_input_edge(t_reset_rise, 2);
    if (next_clk_edge(t_reset_rise, 2) > ready_release_ps) ready_release_ps = next_clk_edge(t_reset_rise, 2);
    first_rise_pending = 1'b1;
    stream_open = 1'b1;
    t_progress = now_ps();
    armed = 1'b1;
    $display("[%10.3f us] rst_n released after %0.3f ns, stream %s starts",
             us(now_ps()), real'(now_ps() - t_reset_fall) / 1000.0, next_case);
  endtask

  // input driver

  typedef enum {FEED_OFF, FEED_CASE, FEED_EXTRA} feed_mode_t;
  feed_mode_t feed_mode = FEED_OFF;
  bit     presenting = 1'b0;
  int     presented_epoch = -1;
  logic   ready_sample = 1'b0;
  longint t_ready_sample = -1;
  int     gap_left = 0;
  int     extra_accepted = 0;
  bit     extra_refused = 1'b0;
  event   word_accepted;

  // The dispatcher stalls only on the first coefficient word of a block
  // whose lane has no free bank. The first six blocks after reset take the
  // two banks of each lane, and a stalled block fills the framer, the FIFO
  // read port and the FIFO before in_ready can fall.
  function automatic void check_ready_fall();
    int since_header;
    since_header = header_index == 0 ? 0 : word_index - feed_headers[header_index - 1] - 1;
    if (header_index <= LANE_BANK_BLOCKS)
      fail($sformatf("%s: in_ready fell after %0d words and %0d block headers, with a free bank in every lane",
                     feed_case, word_index, header_index));
    else if (since_header < STALL_WORDS)
      fail($sformatf("%s: in_ready fell after %0d coefficients of block %0d, expected at least %0d",
                     feed_case, since_header, header_index - 1, STALL_WORDS));
  endfunction

  // sample in_ready 1 ns before each input clock edge, move at the edge, drive 4 ns after it
  task automatic run_driver();
    longint t_edge;
    bit     moved;
    forever begin
      @(posedge input_clk);
      t_edge = now_ps();
      moved = in_valid === 1'b1 && ready_sample === 1'b1 && rst_n === 1'b1 &&
              t_reset_fall < t_ready_sample && presented_epoch == feed_epoch;
      if (moved) begin
        t_progress = t_edge;
        if (feed_mode == FEED_CASE && presenting) begin
          if (header_index < feed_headers.size() && feed_headers[header_index] == word_index) begin
            header_times.push_back(t_edge);
            header_index++;
          end
          if (clear_index < clear_headers.size() && clear_headers[clear_index] == word_index)
            clear_index++;
          word_index++;
          if (word_index == feed_words.size())
            $display("[%10.3f us] %s: all %0d words accepted", us(t_edge), feed_case, word_index);
          ->word_accepted;
        end else if (feed_mode == FEED_EXTRA) begin
          extra_accepted++;
        end
        presenting = 1'b0;
      end else if (feed_mode == FEED_EXTRA && in_valid === 1'b1 && rst_n === 1'b1 &&
                   presented_epoch == feed_epoch) begin
        extra_refused = 1'b1;
      end
      if (presented_epoch != feed_epoch) presenting = 1'b0;

      wait_ps(DRIVE_PS);
      presented_epoch = feed_epoch;
      if (feed_mode == FEED_CASE && word_index < feed_words.size()) begin
        if (!presenting && gaps_on && gap_left == 0) begin
          if (random_range(RANDOM_GAPS, 0, 99) < 2) gap_left = int'(random_range(RANDOM_GAPS, 10, 200));
          else if (random_range(RANDOM_GAPS, 0, 99) < 30) gap_left = int'(random_range(RANDOM_GAPS, 1, 3));
        end
        if (!presenting && gap_left > 0) begin
          gap_left--;
          in_valid <= 1'b0;
          in_data <= 16'(next_random(RANDOM_DATA));
        end else begin
          presenting = 1'b1;
          in_valid <= 1'b1;
          in_data <= 16'(feed_words[word_index]);
        end
      end else if (feed_mode == FEED_EXTRA) begin
        presenting = 1'b0;
        in_valid <= 1'b1;
        in_data <= 16'(next_random(RANDOM_DATA));
      end else begin
        presenting = 1'b0;
        in_valid <= 1'b0;
        in_data <= gaps_on ? 16'(next_random(RANDOM_DATA)) : 16'h0000;
      end

      wait_ps(input_period_ps - DRIVE_PS - SAMPLE_PS);
      if (ready_sample === 1'b1 && in_ready === 1'b0 && rst_n === 1'b1 && stream_open &&
          feed_mode == FEED_CASE)
        check_ready_fall();
      ready_sample = in_ready;
      t_ready_sample = now_ps();
    end
  endtask

  // out_ready driver

  longint t_ready_fall = -1;
  longint t_ready_rise = -1;
  int     bytes_since_fall = 0;

  task automatic set_out_ready(logic value);
    out_ready = value;
    if (value) t_ready_rise = now_ps();
    else begin
      t_ready_fall = now_ps();
      bytes_since_fall = 0;
    end
  endtask

  // random high and low times, from sub-cycle pulses up to microseconds
  task automatic run_ready_toggle();
    longint hold, roll;
    forever begin
      roll = random_range(RANDOM_READY, 0, 99);
      if (roll < 20) hold = random_range(RANDOM_READY, 300, 9000);
      else if (roll < 90) hold = random_range(RANDOM_READY, 9000, 600000);
      else hold = random_range(RANDOM_READY, 600000, 4000000);
      wait_ps(clear_of_edges(now_ps() + hold) - now_ps());
      set_out_ready(1'b0);
      roll = random_range(RANDOM_READY, 0, 99);
      if (roll < 30) hold = random_range(RANDOM_READY, 300, 9000);
      else if (roll < 90) hold = random_range(RANDOM_READY, 9000, 300000);
      else hold = random_range(RANDOM_READY, 300000, 3000000);
      wait_ps(clear_of_edges(now_ps() + hold) - now_ps());
      set_out_ready(1'b1);
    end
  endtask

  // output port checks

  longint t_out_rise = -1;
  longint t_out_fall = -1;
  longint t_data_change = -1;
  longint out_clk_high_ps = 2 * 8503;
  longint out_clk_low_ps = 3 * 8503;

  // out_clk waveform
  always @(out_clk) if (armed) begin
    longint t, high, low, edges;
    t = now_ps();
    if (!on_clk_edge(t)) fail($sformatf("out_clk changed to %b off a clk rising edge", out_clk));
    if (out_clk === 1'b1) begin
      if (t_out_fall >= 0) begin
        low = t - t_out_fall;
        if (low < out_clk_low_ps - TOLERANCE_PS ||
            (!reset_window && low > out_clk_low_ps + TOLERANCE_PS))
          fail($sformatf("out_clk low for %0.3f ns, expected %0.3f ns (3 clk cycles)",
                         real'(low) / 1000.0, real'(out_clk_low_ps) / 1000.0));
      end
      if (t == t_data_change) fail("out_clk rose at the clk edge at which out_data or out_valid changed");
      if (first_rise_pending && rst_n === 1'b1) begin
        edges = clk_rises - clk_rises_at_release;
        $display("[%10.3f us] first out_clk rise after reset, at clk edge %0d after rst_n rose",
                 us(t), edges);
        if (edges < first_rise_edges - 1 || edges > first_rise_edges + 1)
          fail($sformatf("first out_clk rise %0d clk edges after rst_n rose, expected %0d (%0d to %0d accepted)",
                         edges, first_rise_edges, first_rise_edges - 1, first_rise_edges + 1));
        first_rise_pending = 1'b0;
        reset_window = 1'b0;
      end
      t_out_rise = t;
    end else if (out_clk === 1'b0) begin
      if (t_out_rise >= 0) begin
        high = t - t_out_rise;
        if (high < out_clk_high_ps - TOLERANCE_PS || high > out_clk_high_ps + TOLERANCE_PS)
          fail($sformatf("out_clk high for %0.3f ns, expected %0.3f ns (2 clk cycles)",
                         real'(high) / 1000.0, real'(out_clk_high_ps) / 1000.0));
      end
      t_out_fall = t;
    end else begin
      fail($sformatf("out_clk is %b", out_clk));
    end
  end

  // out_data and out_valid move only 2 clk cycles after out_clk rises
  always @(out_data or out_valid) if (armed) begin
    longint t, since;
    t = now_ps();
    since = t - t_out_rise;
    if (!on_clk_edge(t))
      fail($sformatf("out_data/out_valid changed to %h/%b off a clk rising edge", out_data, out_valid));
    else if (t == t_out_rise)
      fail($sformatf("out_data/out_valid changed to %h/%b at the out_clk rising edge", out_data, out_valid));
    else if (t_out_rise >= 0 && !reset_window &&
             (since < out_clk_high_ps - TOLERANCE_PS || since > out_clk_high_ps + TOLERANCE_PS))
      fail($sformatf("out_data/out_valid changed to %h/%b %0.3f ns after out_clk rose, expected %0.3f ns",
                     out_data, out_valid, real'(since) / 1000.0, real'(out_clk_high_ps) / 1000.0));
    else if (t_out_rise >= 0 && reset_window && since < out_clk_high_ps - TOLERANCE_PS)
      fail($sformatf("out_data/out_valid changed to %h/%b while out_clk was high during reset",
                     out_data, out_valid));
    t_data_change = t;
  end

  // take a byte at every out_clk rise with out_valid 1
  always @(posedge out_clk) if (armed) begin
    if (out_valid === 1'b1) take_byte(out_data);
    else if (out_valid === 1'b0) check_gap();
    else fail($sformatf("out_valid is %b at an out_clk rise", out_valid));
  end

  function automatic bit inside_segment();
    int start;
    if (segment_index >= segment_ends.size()) return 1'b0;
    start = segment_index == 0 ? 0 : segment_ends[segment_index - 1];
    return byte_index > start && byte_index < segment_ends[segment_index];
  endfunction

  function automatic void take_byte(logic [7:0] value);
    longint t;
    int start;
    t = now_ps();
    t_progress = t;

    // a reset lets at most the two bytes already on their way out
    if (rst_n !== 1'b1 || !stream_open) begin
      if (t - t_reset_fall > 2 * clk_period_ps + TOLERANCE_PS)
        fail($sformatf("byte %h sent %0.3f ns after rst_n fell", value, real'(t - t_reset_fall) / 1000.0));
      else if (skid_bytes.size() == 0)
        fail($sformatf("byte %h sent after rst_n fell, beyond the end of the stream", value));
      else if (value !== skid_bytes[0])
        fail($sformatf("byte sent after rst_n fell: expected %h, seen %h", skid_bytes[0], value));
      if (skid_bytes.size() > 0) void'(skid_bytes.pop_front());
      return;
    end

    if (byte_index >= expect_bytes.size()) begin
      fail($sformatf("%s: extra byte %h after all %0d expected bytes", check_case, value, expect_bytes.size()));
      return;
    end
    start = segment_index == 0 ? 0 : segment_ends[segment_index - 1];
    if (value !== expect_bytes[byte_index])
      fail($sformatf("%s: byte %0d (segment %0d, offset %0d): expected %h, seen %h",
                     check_case, byte_index, segment_index, byte_index - start,
                     expect_bytes[byte_index], value));

    // at most two bytes after out_ready falls
    if (out_ready === 1'b0) begin
      if (bytes_since_fall >= 2)
        fail($sformatf("byte %0d sent %0.3f ns after out_ready fell, the third since the fall",
                       byte_index, real'(t - t_ready_fall) / 1000.0));
      bytes_since_fall++;
    end

    byte_index++;
    if (byte_index == segment_ends[segment_index]) begin
      $display("[%10.3f us] %s: segment %0d sent, %0d bytes", us(t), check_case, segment_index,
               segment_ends[segment_index] - start);
      segment_index++;
    end
  endfunction

  // inside a segment only out_ready may pause the bytes
  function automatic void check_gap();
    longint t;
    t = now_ps();
    if (rst_n !== 1'b1 || !stream_open || !inside_segment()) return;
    if (out_ready === 1'b0) return;
    if (t_ready_rise >= 0 && t - t_ready_rise < 8 * 5 * clk_period_ps) return;
    fail($sformatf("%s: no byte at an out_clk rise inside segment %0d (after byte %0d) with out_ready high",
                   check_case, segment_index, byte_index));
  endfunction

  // status, in_ready and unknown-value checks

  function automatic bit busy_required();
    if (!armed || rst_n !== 1'b1 || !stream_open) return 1'b0;
    if (segment_index >= segment_ends.size()) return 1'b0;
    if (header_times.size() <= 3 * segment_index) return 1'b0;
    if (now_ps() < header_times[3 * segment_index] + BUSY_LAG_PS) return 1'b0;
    if (byte_index == segment_ends[segment_index] - 1 && out_valid === 1'b1) return 1'b0;
    return 1'b1;
  endfunction

  bit busy_reported = 1'b0;
  always @(posedge clk) begin
    if (busy_required() && status_busy !== 1'b1 && !busy_reported) begin
      fail($sformatf("%s: status_busy is %b while segment %0d is in flight (%0d of its bytes sent)",
                     check_case, status_busy, segment_index,
                     byte_index - (segment_index == 0 ? 0 : segment_ends[segment_index - 1])));
      busy_reported = 1'b1;
    end
  end

  always @(negedge clk) if (armed) begin
    if ($isunknown({in_ready, out_clk, out_data, out_valid, status_busy, status_error, scan_out}))
      fail($sformatf("unknown output: in_ready %b out_clk %b out_data %b out_valid %b busy %b error %b scan_out %b",
                     in_ready, out_clk, out_data, out_valid, status_busy, status_error, scan_out));
  end

  always @(status_busy or status_error) if (armed && rst_n === 1'b1) begin
    if (!on_clk_edge(now_ps()))
      fail($sformatf("status_busy/status_error changed to %b/%b off a clk rising edge", status_busy, status_error));
  end

  always @(negedge status_error) if (armed && rst_n === 1'b1 && clear_headers.size() == 0)
    fail("status_error fell without a reset");

  // each fall needs a clear word taken at the input before it
  always @(negedge status_error) if (armed && rst_n === 1'b1 && clear_headers.size() > 0) begin
    error_falls++;
    if (error_falls > clear_index)
      fail($sformatf("%s: fall %0d of status_error with only %0d clear word(s) accepted",
                     check_case, error_falls, clear_index));
  end

  // follow the case's list of status_error changes
  always @(status_error) if (armed && rst_n === 1'b1 && stream_open && error_steps_on) begin
    if (error_step >= expect_error_steps.size())
      fail($sformatf("%s: status_error changed to %b after all %0d listed changes",
                     check_case, status_error, expect_error_steps.size()));
    else if (status_error !== 1'(expect_error_steps[error_step]))
      fail($sformatf("%s: status_error changed to %b at change %0d, expected %0d",
                     check_case, status_error, error_step + 1, expect_error_steps[error_step]));
    else
      $display("[%10.3f us] %s: status_error %b, change %0d of %0d, %0d of %0d words accepted",
               us(now_ps()), check_case, status_error, error_step + 1, expect_error_steps.size(),
               word_index, feed_words.size());
    error_step++;
  end

  always @(in_ready) if (armed) begin
    longint t;
    t = now_ps();
    if (in_ready === 1'b1 && rst_n !== 1'b1)
      fail("in_ready rose while rst_n is low");
    else if (in_ready === 1'b1 && t <= ready_release_ps)
      fail($sformatf("in_ready rose %0.3f ns after rst_n rose, before both clock domains left reset",
                     real'(t - t_reset_rise) / 1000.0));
    if (!on_input_edge(t) && !(in_ready === 1'b0 && rst_n === 1'b0))
      fail($sformatf("in_ready changed to %b off a rising edge of the input clock", in_ready));
  end

  // watchdog

  task automatic run_watchdog();
    forever begin
      wait_ps(10_000_000);
      if (stream_open && (word_index < feed_words.size() || byte_index < expect_bytes.size()) &&
          now_ps() - t_progress > STALL_LIMIT_PS) begin
        fail($sformatf("watchdog: no word accepted and no byte sent for %0.1f us (%s: %0d of %0d words, %0d of %0d bytes)",
                       us(now_ps() - t_progress), feed_case, word_index, feed_words.size(),
                       byte_index, expect_bytes.size()));
        end_run();
      end
      if (now_ps() > run_limit_ps) begin
        fail($sformatf("watchdog: the run passed its limit of %0.1f us", us(run_limit_ps)));
        end_run();
      end
    end
  endtask

  // streams

  // Wait for every word and byte of the stream. A block of a segment that
  // never completes stays held, so status_busy must then stay high.
  task automatic finish_stream();
    wait (word_index == feed_words.size() && byte_index == expect_bytes.size());
    wait_ps(DRAIN_PS);
    if (in_ready !== 1'b1)
      fail($sformatf("%s: in_ready is %b with every word taken and every byte sent", check_case, in_ready));
    if (status_busy !== expect_held)
      fail($sformatf("%s: status_busy is %b with the stream complete, expected %b (%0d block headers)",
                     check_case, status_busy, expect_held, feed_headers.size()));
    if (status_error !== 1'(expect_status))
      fail($sformatf("%s: status_error is %b at the end, expected %0d", check_case, status_error, expect_status));
    if (error_steps_on && error_step != expect_error_steps.size())
      fail($sformatf("%s: status_error changed %0d times, expected %0d", check_case, error_step,
                     expect_error_steps.size()));
    $display("[%10.3f us] %s: %0d words and %0d bytes checked, status_error %b, status_busy %b",
             us(now_ps()), check_case, word_index, byte_index, status_error, status_busy);
  endtask

  task automatic start_stream(string name);
    feed_mode = FEED_CASE;
    apply_reset(name);
  endtask

  task automatic report_throughput();
    longint span;
    real    rate;
    if (header_times.size() < 31) begin
      fail($sformatf("%s: %0d blocks, too few to measure throughput over segments 3 to 9",
                     check_case, header_times.size()));
      return;
    end
    span = header_times[30] - header_times[9];
    rate = real'(21 * 512) / (real'(span) / 1.0e6);
    $display("[%10.3f us] throughput over blocks 9 to 29: %0d samples in %0.3f us",
             us(now_ps()), 21 * 512, real'(span) / 1.0e6);
    $display("FIGURE throughput_msps %0.2f", rate);
    if (rate < 12.0) fail($sformatf("throughput %0.2f Msamples/s is below 12.0", rate));
  endtask

  // reset in mid-traffic, at a time swept across the crossing of an accepted word
  task automatic test_reset_mid();
    int     count;
    longint step, offset, t_word, t_fall;
    count = 10;
    step = 2 * IN_PERIOD_PS / count;
    start_stream("workload");
    for (int k = 0; k < count; k++) begin
      wait (byte_index >= 40 + 37 * k);
      @(word_accepted);
      t_word = now_ps();
      offset = 500 + k * step;
      t_fall = clear_of_edges(t_word + offset);
      wait_ps(t_fall - now_ps());
      $display("[%10.3f us] reset %0d of %0d, %0.3f ns after word %0d was accepted and %0.3f ns after a clk edge, %0d bytes sent",
               us(now_ps()), k + 1, count, real'(t_fall - t_word) / 1000.0, word_index - 1,
               real'((t_fall - clk_start_ps) % clk_period_ps) / 1000.0, byte_index);
      apply_reset(k == count - 1 ? "short" : "workload");
    end
    finish_stream();
  endtask

  // reset in each of the five out_clk phases while bytes are sent
  task automatic test_reset_phases();
    longint t_rise, t_fall;
    start_stream("short");
    for (int phase = 0; phase < 5; phase++) begin
      wait (byte_index >= 30 + 41 * phase);
      do @(posedge out_clk); while (out_valid !== 1'b1);
      t_rise = now_ps();
      t_fall = clear_of_edges(t_rise + phase * clk_period_ps + clk_period_ps / 2);
      wait_ps(t_fall - now_ps());
      $display("[%10.3f us] reset in out_clk phase %0d (out_clk %b), %0d bytes sent",
               us(now_ps()), phase, out_clk, byte_index);
      apply_reset("short");
    end
    finish_stream();
  endtask

  // framing error, discard of later words, then recovery after reset
  task automatic test_framing();
    start_stream("framing");
    finish_stream();
    feed_mode = FEED_EXTRA;
    extra_accepted = 0;
    extra_refused = 1'b0;
    repeat (34) @(posedge input_clk);
    if (extra_refused || extra_accepted < 32)
      fail($sformatf("after the framing error %0d of 32 further words were accepted, expected every one",
                     extra_accepted));
    else
      $display("[%10.3f us] %0d words after the framing error accepted with in_ready high",
               us(now_ps()), extra_accepted);
    feed_mode = FEED_CASE;
    apply_reset("short");
    finish_stream();
  endtask

  // reset swept across the acceptance of the case's first clear word
  task automatic test_reset_clear();
    int     count;
    longint step, t_word, t_clear, t_fall;
    count = 12;
    step = 8 * IN_PERIOD_PS / count;
    start_stream(case_name);
    if (clear_headers.size() == 0 || clear_headers[0] < 2) begin
      fail($sformatf("case %s has no clear header after its second word", case_name));
      end_run();
    end
    for (int k = 0; k < count; k++) begin
      do @(word_accepted); while (word_index != clear_headers[0] - 1);
      t_word = now_ps();

      // Without gaps the clear word is taken two input clock edges later.
      t_clear = t_word + 2 * IN_PERIOD_PS;
      t_fall = clear_of_edges(t_word + 500 + k * step);
      wait_ps(t_fall - now_ps());
      $display("[%10.3f us] reset %0d of %0d, %0.3f ns from the edge that takes the clear word, clear %0s, %0d of %0d status_error changes seen",
               us(now_ps()), k + 1, count, real'(t_fall - t_clear) / 1000.0,
               clear_index > 0 ? "accepted" : "not accepted", error_step, expect_error_steps.size());
      apply_reset(case_name);
    end
    finish_stream();
  endtask

  // main

  initial begin
    string default_case;
    string options;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.503;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    gaps_on = $test$plusargs("gaps") || test_name == "valid_gaps";
    toggle_on = $test$plusargs("toggle") || test_name == "ready_toggle";
    case (test_name)
      "ready_toggle": default_case = "short";
      "valid_gaps":   default_case = "smooth";
      default:        default_case = test_name;
    endcase
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case;
    if (!$value$plusargs("next=%s", next_case)) next_case = "";

    for (int k = 0; k < 4; k++)
      random_state[k] = 64'h9E3779B97F4A7C15 * longint'(seed + 1) + 64'hD1B54A32D192ED03 * longint'(k + 1);
    for (int k = 0; k < 4; k++) repeat (4) void'(next_random(k));

    clk_period_ps = longint'(period_ns * 1000.0);
    out_clk_high_ps = 2 * clk_period_ps;
    out_clk_low_ps = 3 * clk_period_ps;
    clk_start_ps = 2000;
    in_start_ps = 3000 + random_range(RANDOM_PHASE, 0, IN_PERIOD_PS - 1);
    input_period_ps = IN_PERIOD_PS;
    input_start_ps = in_start_ps;
    run_limit_ps = 64'd8_000_000_000;
    t_progress = 0;

    options = "";
    if (gaps_on) options = {options, ", in_valid gaps"};
    if (toggle_on) options = {options, ", out_ready toggling"};
    if (next_case != "") options = {options, ", then case ", next_case};
    $display("[%10.3f us] test %s, seed %0d, clk %0.3f ns, in_clk 40 ns from %0.3f ns%s",
               us(now_ps()), test_name, seed, real'(clk_period_ps) / 1000.0,
               real'(in_start_ps) / 1000.0, options);

    fork
      run_clk();
      run_in_clk();
      run_driver();
      run_watchdog();
    join_none
    if (toggle_on) fork run_ready_toggle(); join_none

    wait_ps(1000);
    case (test_name)
      "framing":      test_framing();
      "reset_mid":    test_reset_mid();
      "reset_phases": test_reset_phases();
      "reset_clear":  test_reset_clear();
      "clear_drop", "clear_idle", "clear_between", "clear_again", "clear_segment",
      "clear_values", "clear_framing": begin
        start_stream(case_name);
        finish_stream();
      end
      "workload", "data_edges", "config", "smooth", "short", "slopes", "heavy",
      "ready_toggle", "valid_gaps": begin
        start_stream(case_name);
        finish_stream();
        if (test_name == "workload") report_throughput();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // stream a second case after a reset
    if (next_case != "") begin
      start_stream(next_case);
      finish_stream();
    end

    $display("FIGURE cycles %0d", clk_rises);
    if (failures != 0) end_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
