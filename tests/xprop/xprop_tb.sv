// Four-state reset check
`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_NS = 320;
  localparam realtime IN_HALF = 20.0;
  localparam realtime DRIVE_DELAY = 4.0;
  localparam int RUN_CYCLES = 400;

  // chip ports
  logic        clk = 1'b0;
  logic        rst_n;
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

  // Check every control output at each rising clk edge once reset is
  // released, and out_data whenever out_valid is 1. The run goes on after
  // the first unknown so that the first unknown of every output is listed.
  bit    checking = 1'b0;
  int    checked = 0;
  int    unknown_edges = 0;
  bit    edge_unknown;
  bit    first_unknown [string];

  task automatic note(input string name, input bit unknown, input string value);
    if (unknown && !first_unknown.exists(name)) begin
      first_unknown[name] = 1'b1;
      $display("xprop: ERROR %s is %s at %t, %0d clk edges after reset", name, value, $realtime, checked);
    end
    if (unknown) edge_unknown = 1'b1;
  endtask

  always @(posedge clk) begin
    if (checking) begin
      edge_unknown = 1'b0;
      note("in_ready", $isunknown(in_ready), $sformatf("%b", in_ready));
      note("out_clk", $isunknown(out_clk), $sformatf("%b", out_clk));
      note("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
      note("status_busy", $isunknown(status_busy), $sformatf("%b", status_busy));
      note("status_error", $isunknown(status_error), $sformatf("%b", status_error));
      note("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      note("out_data", out_valid === 1'b1 && $isunknown(out_data), $sformatf("%b", out_data));
      if (edge_unknown) unknown_edges++;
      checked++;
    end
  end

  // a configuration and the start of a block
  logic [15:0] words [6] = '{16'h1c06, 16'd600, 16'h2000, 16'h0003, 16'hfffd, 16'h0100};

  initial begin
    int index;
    int reset_ns;

    $timeformat(-9, 1, " ns", 0);

    // Hold reset for the minimum length with both clocks running. rst_n
    // starts unknown, so that a skipped reset rises from X to 1 and gives
    // no falling edge to the reset synchronizers at time 0.
    reset_ns = RESET_NS;
    void'($value$plusargs("reset_ns=%d", reset_ns));
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      $display("xprop: reset skipped");
    end else begin
      rst_n = 1'b0;
    end
    #(reset_ns * 1.0ns);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: checking from %t, %0d ns after the start", $realtime, reset_ns);

    // feed a few words
    fork
      begin
        index = 0;
        while (index < $size(words)) begin
          @(posedge in_clk);
          if (in_valid && in_ready) begin
            index++;
          end
          #DRIVE_DELAY;
          in_valid = (index < $size(words));
          in_data = (index < $size(words)) ? words[index] : '0;
        end
      end
      begin
        repeat (RUN_CYCLES) @(posedge clk);
        $fatal(1, "xprop: in_ready took only %0d of %0d words in %0d clk cycles", index, $size(words),
               RUN_CYCLES);
      end
    join_any
    disable fork;
    $display("xprop: %0d words accepted at %t", $size(words), $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    if (first_unknown.size() != 0) begin
      $fatal(1, "xprop: %0d of %0d clk edges had an unknown output, on %0d outputs", unknown_edges, checked,
             first_unknown.size());
    end
    $display("xprop: %0d clk edges checked, no unknown output", checked);
    $display("xprop: passed");
    $finish;
  end

endmodule
