// Clock gate enable counter

module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles = 0;
    enabled = 0;
  end

  // count functional cycles only
  always @(posedge clk) begin
    if (!test_enable) begin
      cycles <= cycles + 1;
      if (enable === 1'b1) begin
        enabled <= enabled + 1;
      end
    end
  end

  final begin
    $display("GATE %m %0d %0d", enabled, cycles);
  end

endmodule

bind bpc_clock_gate gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
