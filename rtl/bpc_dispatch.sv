// Block dispatch to the lanes
module bpc_dispatch #(
  parameter int NUM_LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           fr_valid,
  output logic                           fr_ready,
  input  logic [1:0]                     fr_kind,
  input  logic [7:0]                     fr_addr,
  input  logic [31:0]                    fr_data,
  output logic [NUM_LANES-1:0]           dl_valid,
  output logic [1:0]                     dl_kind,
  output logic                           dl_bank,
  output logic [7:0]                     dl_addr,
  output logic [31:0]                    dl_data,
  input  logic [NUM_LANES-1:0][1:0]      coef_release,
  output logic                           busy
);

  function automatic int index_bits(int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int LANE_BITS = index_bits(NUM_LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(NUM_LANES - 1);

  logic [LANE_BITS-1:0]       target_lane;
  logic [NUM_LANES-1:0]       next_bank;
  logic [NUM_LANES-1:0][1:0]  bank_full;
  logic [1:0]                 block_in_segment;
  logic                       segment_parity;

  logic                       target_bank;
  logic                       target_full;
  logic                       block_start;
  logic                       block_end;
  logic                       take;
  logic                       position_enable;
  logic                       position_clk;
  logic                       bank_enable;
  logic                       bank_clk;
  logic                       output_clk;

  // select the target lane's next bank
  always_comb begin
    target_bank = 1'b0;
    target_full = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (target_lane == LANE_BITS'(lane)) begin
        target_bank = next_bank[lane];
        target_full = bank_full[lane][next_bank[lane]];
      end
    end
  end

  // stall the first word of a block until its bank is free
  assign block_start = (fr_kind == bpc_pkg::KIND_COEF) && (fr_addr == 8'd0);
  assign block_end = (fr_kind == bpc_pkg::KIND_LOADED);
  assign fr_ready = !(fr_valid && block_start && target_full);
  assign take = fr_valid && fr_ready;

  // Advance the block position at each loaded word, which is never stalled
  // and so is taken whenever it is valid. The gates of registers with a
  // reset also run in reset, because a simulator that starts with the reset
  // already low clears such registers only at a clock edge.
  assign position_enable = (fr_valid && block_end) || !rst_n;

  bpc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_lane <= '0;
      next_bank <= '0;
      block_in_segment <= '0;
      segment_parity <= 1'b0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (target_lane == LANE_BITS'(lane)) begin
          next_bank[lane] <= !target_bank;
        end
      end
      target_lane <= (target_lane == LAST_LANE) ? '0 : target_lane + 1'b1;
      block_in_segment <= (block_in_segment == 2'd2) ? 2'd0 : block_in_segment + 2'd1;
      if (block_in_segment == 2'd2) begin
        segment_parity <= !segment_parity;
      end
    end
  end

  // bank occupancy
  assign bank_enable = (take && block_start) || (|coef_release) || !rst_n;

  bpc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (take && block_start && target_lane == LANE_BITS'(lane) && target_bank == bank[0]) begin
            bank_full[lane][bank] <= 1'b1;
          end else if (coef_release[lane][bank]) begin
            bank_full[lane][bank] <= 1'b0;
          end
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        dl_valid[lane] <= take && (target_lane == LANE_BITS'(lane));
      end
    end
  end

  bpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dl_kind <= fr_kind;
    dl_bank <= target_bank;
    dl_addr <= fr_addr;
    dl_data <= fr_data;
    if (block_end) begin
      dl_data[22:20] <= {segment_parity, block_in_segment};
    end
  end

  assign busy = fr_valid || (|dl_valid) || (|bank_full);

  // check the lanes release only full banks
  assert property (@(posedge clk) disable iff (!rst_n)
                   (coef_release & ~bank_full) == '0)
    else $error("coefficient bank released while free");

endmodule
