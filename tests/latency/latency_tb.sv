// Fixed-latency measurement
`timescale 1ns/1ps

`define CORE dut.u_core
`define COEF_MEMORY(lane) dut.u_core.g_lane[lane].u_lane.u_coef
`define PACKER(lane) dut.u_core.g_lane[lane].u_lane.u_packer

module latency_tb;

  localparam int NUM_LANES = 3;
  localparam int DISPATCH_BOUND = 4;
  localparam int STREAM_BOUND = 6;
  localparam int MAX_WORDS = 65536;
  localparam realtime IN_HALF = 20.0;
  localparam realtime DRIVE_DELAY = 4.0;
  localparam realtime RUN_LIMIT = 5_000_000.0;
  localparam int DRAIN_CYCLES = 200;
  localparam int MAX_REPORTS = 10;

  // chip ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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

  // Alternate the half periods so that clk averages 8.503 ns at 1 ps
  // resolution.
  initial begin
    #1.3;
    forever begin
      #4.251 clk = 1'b1;
      #4.252 clk = 1'b0;
    end
  end

  initial begin
    forever #IN_HALF in_clk = !in_clk;
  end

  // cycle count on clk
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Dispatch leg and stream read, one probe set a lane. Every probe samples
  // at the falling edge, where the values are those that the next rising
  // edge takes. A latency counts from the rising edge that loads the source
  // register to the rising edge at which the destination takes the word.
  int dispatch_count [NUM_LANES];
  int dispatch_min [NUM_LANES];
  int dispatch_max [NUM_LANES];
  int stream_count [NUM_LANES];
  int stream_min [NUM_LANES];
  int stream_max [NUM_LANES];
  int stream_hist [NUM_LANES][16];
  int stream_met [NUM_LANES];
  int dispatch_open [NUM_LANES];
  int stream_open [NUM_LANES];
  int errors = 0;
  int mismatches = 0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_probe

    logic [40:0] sent_word [$];
    longint      sent_cycle [$];
    longint      request_cycle [$];

    initial begin
      dispatch_count[lane] = 0;
      dispatch_min[lane] = 1 << 30;
      dispatch_max[lane] = 0;
      stream_count[lane] = 0;
      stream_min[lane] = 1 << 30;
      stream_max[lane] = 0;
      stream_met[lane] = 0;
      for (int k = 0; k < 16; k++) begin
        stream_hist[lane][k] = 0;
      end
    end

    // Match each coefficient write to the oldest word sent to this lane.
    // The write is taken at the memory's port, which every die's memory
    // passes to its SRAM in the same cycle.
    always @(negedge clk) begin
      logic [40:0] written;
      int          latency;

      if (rst_n && `COEF_MEMORY(lane).wr_en === 1'b1) begin
        written = {`COEF_MEMORY(lane).wr_addr, `COEF_MEMORY(lane).wr_data};
        if (sent_word.size() == 0) begin
          $display("latency: ERROR lane %0d wrote %h at cycle %0d with no word sent", lane, written, cycle);
          errors++;
        end else if (sent_word[0] !== written) begin
          if (mismatches < MAX_REPORTS) begin
            $display("latency: ERROR lane %0d wrote %h at cycle %0d, expected %h", lane, written, cycle,
                     sent_word[0]);
          end
          mismatches++;
          errors++;
          void'(sent_word.pop_front());
          void'(sent_cycle.pop_front());
        end else begin
          latency = int'(cycle - sent_cycle[0] + 1);
          void'(sent_word.pop_front());
          void'(sent_cycle.pop_front());
          dispatch_count[lane]++;
          if (latency < dispatch_min[lane]) dispatch_min[lane] = latency;
          if (latency > dispatch_max[lane]) dispatch_max[lane] = latency;
        end
      end

      if (rst_n && `CORE.dl_valid[lane] === 1'b1 && `CORE.dl_kind === bpc_pkg::KIND_COEF) begin
        sent_word.push_back({`CORE.dl_bank, `CORE.dl_addr, `CORE.dl_data});
        sent_cycle.push_back(cycle);
      end

      dispatch_open[lane] = sent_word.size();
    end

    // time each stream read from request to return
    always @(negedge clk) begin
      int latency;

      if (rst_n && `CORE.sr_rvalid[lane] === 1'b1) begin
        if (request_cycle.size() == 0) begin
          $display("latency: ERROR lane %0d returned a word at cycle %0d with no request open", lane, cycle);
          errors++;
        end else begin
          latency = int'(cycle - request_cycle[0] + 1);
          void'(request_cycle.pop_front());
          stream_count[lane]++;
          stream_hist[lane][latency > 15 ? 15 : latency]++;
          if (latency < stream_min[lane]) stream_min[lane] = latency;
          if (latency > stream_max[lane]) stream_max[lane] = latency;
        end
      end

      if (rst_n && `CORE.sr_req[lane] === 1'b1) begin
        request_cycle.push_back(cycle);
      end

      // a request that reaches the lane beside a buffered write goes first
      if (rst_n && `PACKER(lane).sr_req === 1'b1 && `PACKER(lane).queued != '0) begin
        stream_met[lane]++;
      end

      stream_open[lane] = request_cycle.size();
    end

  end

  // workload
  logic [15:0] words [MAX_WORDS];
  int          word_count;
  int          word_limit;

  task automatic read_case(input string path);
    int    file;
    int    count;
    int    value;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "latency: cannot open %s", path);
    end
    void'($fgets(line, file));
    if ($fscanf(file, "%h", count) != 1 || count <= 0 || count > MAX_WORDS) begin
      $fatal(1, "latency: no word count in %s", path);
    end
    for (int index = 0; index < count; index++) begin
      if ($fscanf(file, "%h", value) != 1) begin
        $fatal(1, "latency: %s ends after %0d of %0d words", path, index, count);
      end
      words[index] = value[15:0];
    end
    $fclose(file);
    word_count = count;
  endtask

  // drive each word shortly after an in_clk edge, until it is taken
  task automatic feed_words();
    int index;

    index = 0;
    while (index < word_limit) begin
      @(posedge in_clk);
      if (in_valid && in_ready) begin
        index++;
      end
      #DRIVE_DELAY;
      in_valid = (index < word_limit);
      in_data = (index < word_limit) ? words[index] : '0;
    end
  endtask

  // report one leg
  task automatic report(input string name, input int count [NUM_LANES], input int low [NUM_LANES],
                        input int high [NUM_LANES], input int bound, output int worst);
    bit complete;

    worst = 0;
    complete = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (count[lane] == 0) begin
        $display("latency: ERROR %s lane %0d saw no sample", name, lane);
        errors++;
        complete = 1'b0;
      end else begin
        $display("latency: %s lane %0d: %0d samples, min %0d, max %0d cycles", name, lane, count[lane],
                 low[lane], high[lane]);
        if (high[lane] > worst) worst = high[lane];
      end
    end
    if (worst > bound) begin
      $display("latency: ERROR %s latency %0d cycles exceeds the bound of %0d", name, worst, bound);
      errors++;
    end
    if (!complete) worst = -1;
  endtask

  initial begin
    string  path;
    int     dispatch_worst;
    int     stream_worst;
    int     fastest;
    int     waited;
    longint idle;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "latency: give the workload as +case=FILE");
    end
    read_case(path);
    word_limit = word_count;
    void'($value$plusargs("words=%d", word_limit));
    if (word_limit > word_count) word_limit = word_count;
    $display("latency: %0d of %0d words from %s", word_limit, word_count, path);

    // hold reset for the minimum length, then feed the case
    #320.0;
    rst_n = 1'b1;
    $display("latency: reset released at %0t", $realtime);
    fork
      feed_words();
      begin
        #RUN_LIMIT;
        $fatal(1, "latency: timed out while feeding words at %0t", $realtime);
      end
    join_any
    disable fork;
    $display("latency: all %0d words accepted at %0t", word_limit, $realtime);

    // wait until the chip has been idle for a while
    idle = 0;
    while (idle < DRAIN_CYCLES) begin
      @(posedge clk);
      idle = status_busy ? 0 : idle + 1;
      if ($realtime > RUN_LIMIT) begin
        $fatal(1, "latency: timed out with status_busy high at %0t", $realtime);
      end
    end
    $display("latency: chip idle at %0t after %0d cycles", $realtime, cycle);

    // every word sent must have been written, every request answered
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (dispatch_open[lane] != 0) begin
        $display("latency: ERROR lane %0d never wrote %0d coefficient words", lane, dispatch_open[lane]);
        errors++;
      end
      if (stream_open[lane] != 0) begin
        $display("latency: ERROR lane %0d left %0d stream reads unanswered", lane, stream_open[lane]);
        errors++;
      end
    end

    if (mismatches != 0) begin
      $display("latency: ERROR %0d coefficient words reached their memory changed", mismatches);
    end
    report("dispatch", dispatch_count, dispatch_min, dispatch_max, DISPATCH_BOUND, dispatch_worst);
    report("stream read", stream_count, stream_min, stream_max, STREAM_BOUND, stream_worst);

    // requests slower than the fastest one waited on contention
    fastest = 1 << 30;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (stream_count[lane] != 0 && stream_min[lane] < fastest) fastest = stream_min[lane];
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      waited = 0;
      for (int k = 0; k < 16; k++) begin
        if (k > fastest) waited += stream_hist[lane][k];
      end
      $display("latency: stream read lane %0d: %0d requests met a buffered lane write, %0d waited",
               lane, stream_met[lane], waited);
    end

    // give a figure only for a leg that was seen on every lane
    if (dispatch_worst >= 0) begin
      $display("FIGURE dispatch_latency_cycles %0d", dispatch_worst);
    end
    if (stream_worst >= 0) begin
      $display("FIGURE stream_read_latency_cycles %0d", stream_worst);
    end

    if (errors != 0) begin
      $fatal(1, "latency: failed with %0d errors", errors);
    end
    $display("latency: passed");
    $finish;
  end

endmodule
