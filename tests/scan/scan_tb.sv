// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam int EXTRA_BITS = 1024;
  localparam int MIN_WINDOW = 256;
  localparam int RUN_START = 300;
  localparam int RUN_LENGTH = 64;

  logic clk = 1'b0;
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
    .scan_en(1'b1),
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

    if (failures == 0) $display("scan: passed");
    else $error("scan: failed with %0d errors", failures);
    $finish;
  end
endmodule
