// Scan shift and capture testbench
`timescale 1ns / 1ps

module scan_tb;
  import scan_capture::*;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam int EXTRA_BITS = 1024;
  localparam int MIN_WINDOW = 256;
  localparam int RUN_START = 300;
  localparam int RUN_LENGTH = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  wire in_ready, out_clk, out_valid, status_busy, status_error;
  wire [7:0] out_data;

  ammanford_bpc dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_clk(1'b0),
    .in_data(16'h0000),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .status_busy(status_busy),
    .status_error(status_error),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int traced_length [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Next bit of a chain's pattern: a run of 0s, then a run of 1s, inside
  // a 16-bit maximal-length sequence
  function automatic bit pattern_bit(int index, ref logic [15:0] state);
    bit feedback;
    feedback = state[15] ^ state[13] ^ state[12] ^ state[10];
    state = {state[14:0], feedback};
    if (index >= RUN_START && index < RUN_START + RUN_LENGTH) return 1'b0;
    if (index >= RUN_START + RUN_LENGTH && index < RUN_START + 2 * RUN_LENGTH) return 1'b1;
    return feedback;
  endfunction

  // Shortest lag at which the output repeats the input over the rest of
  // the run, or -1
  function automatic int measure_length(int chain);
    for (int lag = 1; lag <= cycles - MIN_WINDOW; lag++) begin
      bit match = 1'b1;
      for (int index = lag; index < cycles; index++) begin
        if (seen[chain][index] !== (sent[chain][index - lag] ^ inverted[chain])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  int failures = 0;

  function automatic string length_text(int length);
    return length < 0 ? "none" : $sformatf("%0d", length);
  endfunction

  // Report a fault on its own line, so the scripts need not know the
  // simulator's format of $error
  function automatic void fail(string message);
    $display("scan: ERROR %s", message);
    failures++;
  endfunction

  function automatic int count_mismatches(int chain, int length);
    int count = 0;
    for (int index = length; index < cycles; index++) begin
      if (seen[chain][index] !== (sent[chain][index - length] ^ inverted[chain])) count++;
    end
    return count;
  endfunction

  // Capture cycles on the gate that the trace picked
  logic gate_enable, gated_clock;
  bit capturing = 1'b0;
  int gated_edges;

  scan_capture_probe probe (.enable(gate_enable), .gated_clock(gated_clock));

  always @(posedge gated_clock) if (capturing) gated_edges++;

  int depth;
  bit load_bits [CHAINS][$];
  logic unload_bits [CHAINS][$];
  logic loaded [2][FLOPS];

  // Fill every chain with random bits, then set the listed flops of
  // pattern 0 or 1. A chain shorter than the depth drops its first bits.
  function automatic void make_pattern(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_bits[chain].delete();
      for (int index = 0; index < depth; index++) load_bits[chain].push_back(bit'($urandom_range(1)));
    end
    if (pattern > 1) return;
    for (int flop = 0; flop < FLOPS; flop++) begin
      int value = pattern == 0 ? FLOP_LOAD_0[flop] : FLOP_LOAD_1[flop];
      int index = depth - 1 - FLOP_POSITION[flop];
      if (value != ANY) load_bits[FLOP_CHAIN[flop]][index] = value[0] ^ FLOP_IN_INVERTED[flop];
      loaded[pattern][flop] = load_bits[FLOP_CHAIN[flop]][index] ^ FLOP_IN_INVERTED[flop];
    end
  endfunction

  // Shift a pattern in and the one before out. Sample j shows the flop
  // j places before the end of its chain.
  task automatic shift_pattern();
    for (int chain = 0; chain < CHAINS; chain++) unload_bits[chain].delete();
    for (int index = 0; index < depth; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload_bits[chain].push_back(scan_out[chain]);
        scan_in[chain] = load_bits[chain][index];
      end
      @(posedge clk);
      #(PERIOD / 2);
    end
  endtask

  // Drop scan_en for one clock edge, with test_mode still high. Read the
  // enable in the low phase, while the gate's latch is transparent.
  task automatic capture(output logic enable, output int edges);
    scan_en = 1'b0;
    gated_edges = 0;
    capturing = 1'b1;
    #(PERIOD / 4);
    enable = gate_enable;
    @(posedge clk);
    #(PERIOD / 2);
    capturing = 1'b0;
    scan_en = 1'b1;
    edges = gated_edges;
  endtask

  // Compare the unloaded flops with the map
  function automatic void check_capture(int pattern, logic enable, int edges);
    string state = pattern == 0 ? "closed" : "open";
    int checked = 0;
    int changed = 0;
    int wrong = 0;

    for (int flop = 0; flop < FLOPS; flop++) begin
      int rule = pattern == 0 ? FLOP_EXPECT_0[flop] : FLOP_EXPECT_1[flop];
      int chain = FLOP_CHAIN[flop];
      logic value;
      logic wanted;
      if (rule == ANY) continue;
      value = unload_bits[chain][CHAIN_LENGTH[chain] - 1 - FLOP_POSITION[flop]] ^ FLOP_OUT_INVERTED[flop];
      wanted = rule == KEEP ? loaded[pattern][flop] : rule[0];
      checked++;
      if (value !== loaded[pattern][flop]) changed++;
      if (value !== wanted) begin
        wrong++;
        if (wrong <= 4) begin
          $display("scan: capture %0d: %s %s (chain %0d flop %0d) holds %b, %b expected, %b loaded",
                   pattern, FLOP_ROLE[flop], FLOP_NAME[flop], chain, FLOP_POSITION[flop], value, wanted,
                   loaded[pattern][flop]);
        end
      end
    end
    $display("scan: capture %0d: the pattern %s the gate, enable %b, %0d gated clock edges, %0d of %0d registers behind it changed, %0d differ from the prediction",
             pattern, pattern == 0 ? "closes" : "opens", enable, edges, changed, checked, wrong);

    if (enable !== pattern[0]) begin
      fail($sformatf("capture %0d: the gate's enable is %b, the pattern sets %0d", pattern, enable, pattern));
    end
    if (edges != pattern) begin
      fail($sformatf("capture %0d: the %s gate gave %0d clock edges", pattern, state, edges));
    end
    if (checked == 0) begin
      fail($sformatf("capture %0d: no register to check", pattern));
    end else if (wrong > 0 && pattern == 0) begin
      fail($sformatf("capture 0: %0d of %0d registers behind the closed gate loaded", wrong, checked));
    end else if (wrong > 0) begin
      fail($sformatf("capture 1: %0d of %0d registers behind the open gate did not load their D input",
                     wrong, checked));
    end
  endfunction

  // Load with the gate closed and capture, then unload while loading
  // with the gate open, capture and unload again with random bits
  task automatic run_capture();
    logic enable [2];
    int edges [2];

    depth = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > depth) depth = CHAIN_LENGTH[chain];
    end
    $display("scan: capture cycles on gate %s, %0d flops set or checked, %0d bits a pattern", GATE, FLOPS, depth);

    make_pattern(0);
    shift_pattern();
    capture(enable[0], edges[0]);
    make_pattern(1);
    shift_pattern();
    check_capture(0, enable[0], edges[0]);
    capture(enable[1], edges[1]);
    make_pattern(2);
    shift_pattern();
    check_capture(1, enable[1], edges[1]);
  endtask

  initial begin
    automatic logic [15:0] state [CHAINS];
    automatic int longest = 0;
    automatic int measured [CHAINS];
    automatic int shortest_measured = 1 << 30;
    automatic int longest_measured = -1;

    // Read the traced lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int flag;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, traced_length[chain])) begin
        fail($sformatf("no +length%0d given", chain));
        $fatal(1, "scan: failed");
      end
      name = $sformatf("inverted%0d=%%d", chain);
      inverted[chain] = $value$plusargs(name, flag) ? flag[0] : 1'b0;
      if (traced_length[chain] > longest) longest = traced_length[chain];
      state[chain] = 16'hACE1 + 16'(chain * 16'h1F3D);
    end
    if (longest == 0) longest = 4096 - EXTRA_BITS;
    cycles = longest + EXTRA_BITS;
    $display("scan: shifting %0d bits into each chain at %0.1f ns", cycles, PERIOD);

    // Shift: drive each bit after a rising edge, and sample the output
    // just before the next one, so a chain of L flops repeats bit i as
    // sample i + L
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(pattern_bit(0, state[chain]));
      seen[chain].push_back(1'bx);
      scan_in[chain] = sent[chain][0];
    end
    for (int index = 1; index < cycles; index++) begin
      @(posedge clk);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(pattern_bit(index, state[chain]));
        scan_in[chain] = sent[chain][index];
      end
      if (index % 1000 == 0) $display("scan: %0d bits shifted", index);
    end

    // Compare each chain with its trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      measured[chain] = measure_length(chain);
      if (traced_length[chain] > 0) begin
        mismatches = count_mismatches(chain, traced_length[chain]);
      end else begin
        mismatches = cycles;
      end
      $display("scan: chain %0d: length %s measured, %s traced, %0d bits shifted, %0d compared, %0d mismatches",
               chain, length_text(measured[chain]), length_text(traced_length[chain]), cycles,
               traced_length[chain] > 0 ? cycles - traced_length[chain] : 0, mismatches);
      if (measured[chain] < 0) begin
        fail($sformatf("chain %0d repeats its input at no length", chain));
      end else if (measured[chain] != traced_length[chain]) begin
        fail($sformatf("chain %0d measures %0d flops, the netlist traces %0d",
               chain, measured[chain], traced_length[chain]));
      end
      if (mismatches > 0) begin
        fail($sformatf("chain %0d has %0d mismatches at its traced length", chain, mismatches));
      end
      if (measured[chain] >= 0) begin
        if (measured[chain] < shortest_measured) shortest_measured = measured[chain];
        if (measured[chain] > longest_measured) longest_measured = measured[chain];
      end
    end
    if (longest_measured - shortest_measured > 1) begin
      fail($sformatf("measured lengths differ by %0d flops", longest_measured - shortest_measured));
    end

    run_capture();

    if (failures == 0) $display("scan: passed");
    else $error("scan: failed with %0d errors", failures);
    $finish;
  end
endmodule
