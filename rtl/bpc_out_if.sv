// Output stage
module bpc_out_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       ob_valid,
  input  logic [7:0] ob_data,
  output logic       ob_ready,
  input  logic       out_ready,
  output logic       out_clk,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       busy
);

  localparam logic [2:0] PHASE_LAST = 3'd4;
  localparam logic [2:0] PHASE_RESET = 3'd3;

  logic       reset_stage;
  logic       stage_rst_n;
  logic [1:0] settle;
  logic       ready_sync;
  logic [2:0] phase;
  logic [2:0] phase_next;
  logic       hold;
  logic       take;
  logic       unused_test_mode;

  assign unused_test_mode = test_mode;

  // Derive the stage reset from the core reset through two plain flops.
  // They have no asynchronous clear, so the reset also asserts on a clk
  // edge and can be held off until out_clk is low.
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    stage_rst_n <= reset_stage;
    settle <= {settle[0], stage_rst_n};
  end

  // synchronize out_ready
  bpc_sync u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (out_ready),
    .q     (ready_sync)
  );

  // Let the reset act only while out_clk is low. Two cycles into the reset
  // out_clk has fallen in any case, so the reset then acts regardless; this
  // also clears an unknown power-up state in four-state simulation.
  assign hold = !stage_rst_n && (!out_clk || !settle[1]);

  // advance the phase; unused codes fall back to phase 0
  always_comb begin
    if (phase >= PHASE_LAST) begin
      phase_next = 3'd0;
    end else begin
      phase_next = phase + 3'd1;
    end
  end

  // take a byte at the edge that starts phase 2
  assign take = (phase == 3'd1) && !hold && ready_sync && ob_valid;
  assign ob_ready = take;

  // The phase and port registers take no asynchronous reset, because
  // clearing out_clk while high would cut its pulse short. At power-up they
  // are cleaned by the stage reset a few edges after it asserts. out_clk
  // rises only from low into phase 0 and stays high only into phase 1, so
  // even a random start state gives no pulse other than two cycles.
  always_ff @(posedge clk) begin
    if (hold) begin
      phase <= PHASE_RESET;
      out_clk <= 1'b0;
    end else begin
      phase <= phase_next;
      out_clk <= ((phase_next == 3'd0) && !out_clk) || ((phase_next == 3'd1) && out_clk);
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (phase == 3'd1) begin
      out_valid <= take;
      if (take) begin
        out_data <= ob_data;
      end
    end
  end

  assign busy = out_valid;

  // port data moves only at the phase-2 edge
  assert property (@(posedge clk) disable iff (!rst_n)
                   (phase != 3'd2) && $past(stage_rst_n) |-> $stable(out_data) && $stable(out_valid))
    else $error("out_data or out_valid changed outside the phase-2 edge");

  // out_clk is high for exactly two cycles; the testbench checks the port
  // waveform through every reset, where these are off
  assert property (@(posedge clk) disable iff (!rst_n) $fell(out_clk) && !$isunknown($past(out_clk, 3)) |-> $past(out_clk, 2) && !$past(out_clk, 3))
    else $error("out_clk high pulse is not two cycles");

  // out_clk is low for at least three cycles
  assert property (@(posedge clk) disable iff (!rst_n) $rose(out_clk) && !$isunknown($past(out_clk, 3)) |-> !$past(out_clk, 2) && !$past(out_clk, 3))
    else $error("out_clk low pulse is shorter than three cycles");

endmodule
