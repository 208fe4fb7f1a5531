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
  localparam int FUNCTIONAL_SHIFT = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b0;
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
    .test_mode(test_mode),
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

  // Capture cycles on every clock gate
  logic [GATES-1:0] gate_enable, gated_clock;
  logic [REGISTERS-1:0] register_data;
  bit capturing = 1'b0;
  int gated_edges [GATES];

  scan_capture_probe probe (.enable(gate_enable), .gated_clock(gated_clock), .data(register_data));

  for (genvar gate = 0; gate < GATES; gate++) begin : g_edges
    always @(posedge gated_clock[gate]) if (capturing) gated_edges[gate]++;
  end

  int depth;
  bit load_bits [CHAINS][$];
  logic unload_bits [CHAINS][$];
  logic loaded [PATTERNS][FLOPS];
  logic enable_seen [GATES];
  int edges_seen [GATES];
  logic data_seen [REGISTERS];
  bit shown [GATES][2];
  int predictions = 0;
  int mispredictions = 0;

  // Fill every chain with random bits, then set the flops that the
  // pattern lists; past the last pattern all bits stay random. A chain
  // shorter than the depth drops its first bits.
  function automatic void make_pattern(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_bits[chain].delete();
      for (int index = 0; index < depth; index++) load_bits[chain].push_back(bit'($urandom_range(1)));
    end
    if (pattern >= PATTERNS) return;
    for (int flop = 0; flop < FLOPS; flop++) begin
      int value = FLOP_LOAD[pattern][flop];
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
  // enables and the registers' D inputs in the low phase, while the
  // gates' latches are transparent.
  task automatic capture();
    scan_en = 1'b0;
    foreach (gated_edges[gate]) gated_edges[gate] = 0;
    capturing = 1'b1;
    #(PERIOD / 4);
    for (int gate = 0; gate < GATES; gate++) enable_seen[gate] = gate_enable[gate];
    for (int register = 0; register < REGISTERS; register++) data_seen[register] = register_data[register];
    @(posedge clk);
    #(PERIOD / 2);
    capturing = 1'b0;
    scan_en = 1'b1;
    edges_seen = gated_edges;
  endtask

  function automatic logic unloaded(int flop);
    int chain = FLOP_CHAIN[flop];
    return unload_bits[chain][CHAIN_LENGTH[chain] - 1 - FLOP_POSITION[flop]] ^ FLOP_OUT_INVERTED[flop];
  endfunction

  // Compare a gate's registers after the capture with their loads, when
  // the gate is closed, or with the D inputs read before the edge, when
  // it is open. A free gate, whose enable the random bits decide, is held
  // to the enable read.
  function automatic void check_gate(int pattern, int gate);
    int state = GATE_STATE[pattern][gate];
    logic enable = enable_seen[gate];
    int edges = edges_seen[gate];
    int count = GATE_REGISTERS[gate];
    bit open = state == ANY ? enable === 1'b1 : state == 1;
    string label = state == ANY ? "free" : open ? "open" : "closed";
    string would = "";
    string unknown_text = "";
    int changed = 0;
    int differ = 0;
    int unknown = 0;
    int wrong = 0;
    int mispredicted = 0;

    for (int offset = 0; offset < count; offset++) begin
      int register = GATE_FIRST[gate] + offset;
      int flop = REGISTER_FLOP[register];
      int predicted = REGISTER_DATA[pattern][register];
      logic load = loaded[pattern][flop];
      logic data = data_seen[register];
      logic value = unloaded(flop);
      logic wanted = open ? data : load;
      if (value !== load) changed++;
      if (data !== 1'b0 && data !== 1'b1) unknown++;
      else if (data !== load) differ++;
      if (predicted != ANY) predictions++;
      if (predicted != ANY && data !== predicted[0]) mispredicted++;
      if (value !== wanted) begin
        wrong++;
        if (wrong <= 4) begin
          $display("scan: capture %0d: gate %s: register %s (chain %0d flop %0d) holds %b, %b expected, %b loaded, D %b",
                   pattern, GATE_NAME[gate], FLOP_NAME[flop], FLOP_CHAIN[flop], FLOP_POSITION[flop], value, wanted,
                   load, data);
        end
      end
    end
    if (!open) would = $sformatf(", %0d would have changed", differ);
    if (unknown > 0) unknown_text = $sformatf(", %0d with an unknown D input", unknown);
    $display("scan: capture %0d: gate %s %s, enable %b, %0d gated edges, %0d of %0d registers changed%s%s",
             pattern, GATE_NAME[gate], label, enable, edges, changed, count, would, unknown_text);

    if (enable !== 1'b0 && enable !== 1'b1) begin
      fail($sformatf("capture %0d: gate %s: the enable is %b", pattern, GATE_NAME[gate], enable));
    end else if (state != ANY && enable !== state[0]) begin
      fail($sformatf("capture %0d: gate %s: the enable is %b, the pattern sets %0d", pattern, GATE_NAME[gate],
                     enable, state));
    end
    if (edges != int'(open)) begin
      fail($sformatf("capture %0d: gate %s: the %s gate gave %0d clock edges", pattern, GATE_NAME[gate], label,
                     edges));
    end
    mispredictions += mispredicted;
    if (mispredicted > 0) begin
      fail($sformatf("capture %0d: gate %s: %0d registers have a D input other than the predicted one",
                     pattern, GATE_NAME[gate], mispredicted));
    end
    if (wrong > 0 && !open) begin
      fail($sformatf("capture %0d: gate %s: %0d of %0d registers behind the closed gate loaded",
                     pattern, GATE_NAME[gate], wrong, count));
    end else if (wrong > 0) begin
      fail($sformatf("capture %0d: gate %s: %0d of %0d registers behind the open gate did not load their D input",
                     pattern, GATE_NAME[gate], wrong, count));
    end

    // A gate is shown closed when a register would have changed, and
    // open when one did
    if (state != ANY && enable === state[0] && edges == state && wrong == 0 && mispredicted == 0) begin
      if (state == 0 && differ > 0) shown[gate][0] = 1'b1;
      if (state == 1 && changed > 0) shown[gate][1] = 1'b1;
    end
  endfunction

  // Load each pattern, capture, and check it while the next one shifts
  // in; random bits follow the last
  task automatic run_capture();
    int exercised = 0;

    depth = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > depth) depth = CHAIN_LENGTH[chain];
    end
    $display("scan: capture cycles on %0d gates in %0d patterns, %0d registers checked, %0d bits a pattern",
             GATES, PATTERNS, REGISTERS, depth);

    make_pattern(0);
    shift_pattern();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture();
      make_pattern(pattern + 1);
      shift_pattern();
      for (int gate = 0; gate < GATES; gate++) check_gate(pattern, gate);
    end

    // Name each gate not shown both ways. The map gives the reason where
    // scan loads cannot show a way; anywhere else it is a fault.
    for (int gate = 0; gate < GATES; gate++) begin
      if (shown[gate][0] && shown[gate][1]) exercised++;
    end
    $display("scan: capture read %0d predicted D inputs, %0d of them other than predicted", predictions,
             mispredictions);
    $display("scan: capture exercised %0d of %0d gates both ways", exercised, GATES);
    for (int gate = 0; gate < GATES; gate++) begin
      for (int way = 0; way < 2; way++) begin
        string state = way == 0 ? "closed" : "open";
        if (shown[gate][way]) continue;
        if (GATE_EXPECT[gate][way]) begin
          fail($sformatf("capture gate %s was not exercised %s", GATE_NAME[gate], state));
        end else begin
          $display("scan: capture gate %s not exercised %s: %s", GATE_NAME[gate], state, GATE_NOTE[gate][way]);
        end
      end
    end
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

    // Shift random bits with test_mode low: scan_out must stay low
    $display("scan: shifting %0d cycles with test_mode low", FUNCTIONAL_SHIFT);
    for (int index = 0; index < FUNCTIONAL_SHIFT; index++) begin
      scan_in = 4'($urandom());
      @(posedge clk);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) begin
          fail($sformatf("scan_out[%0d] is %b with test_mode low, cycle %0d", chain, scan_out[chain], index));
        end
      end
    end
    test_mode = 1'b1;
    @(posedge clk);
    #(PERIOD / 2);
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
