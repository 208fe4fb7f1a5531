// Lane distortion reduction
module bpc_lane_reduce (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [3:0]  plane,
  input  logic [17:0] three_plane,
  input  logic [17:0] five_plane,
  input  logic        in_valid,
  input  logic        in_sorting,
  input  logic        in_bit,
  input  logic [14:0] in_value,
  output logic [41:0] cumulative,
  output logic        busy
);

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               sorting_1;
  logic               bit_1;
  logic signed [18:0] term_1;
  logic signed [20:0] term_2;
  logic signed [41:0] term_3;
  logic               valid_4;
  logic [20:0]        term_high;
  logic               carry;
  logic [20:0]        cumulative_low;
  logic [20:0]        cumulative_high;
  logic [17:0]        offset;

  // 4v less 3*2^p, or 5*2^p for a refinement bit of 1
  assign offset = (in_sorting || !in_bit) ? three_plane : five_plane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // each term stage loads only with a valid value behind it
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  bpc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  bpc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  bpc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage1_clk) begin
    sorting_1 <= in_sorting;
    bit_1 <= in_bit;
    term_1 <= signed'({2'b00, in_value, 2'b00}) - signed'({1'b0, offset});
  end

  // times 3 for a new coefficient, times -1 for a refinement bit of 0
  always_ff @(posedge stage2_clk) begin
    if (sorting_1) begin
      term_2 <= 21'(term_1) + (21'(term_1) <<< 1);
    end else if (bit_1) begin
      term_2 <= 21'(term_1);
    end else begin
      term_2 <= -21'(term_1);
    end
  end

  // scale by 2^p
  always_ff @(posedge stage3_clk) begin
    term_3 <= 42'(term_2) <<< plane;
  end

  // Accumulate in two halves, the carry one cycle behind. Both clocks run
  // in reset, because a simulator that starts with the reset already low
  // sees no reset edge.
  logic low_enable;
  logic low_clk;
  logic high_enable;
  logic high_clk;

  assign low_enable = clear || valid_3 || !rst_n;
  assign high_enable = clear || valid_4 || !rst_n;

  bpc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  bpc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // The carry keeps its value between additions, because the high half
  // reads it only in the cycle after valid_3.
  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      cumulative_low <= '0;
      carry <= 1'b0;
    end else if (clear) begin
      cumulative_low <= '0;
      carry <= 1'b0;
    end else if (valid_3) begin
      {carry, cumulative_low} <= {1'b0, cumulative_low} + {1'b0, term_3[20:0]};
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      cumulative_high <= '0;
    end else if (clear) begin
      cumulative_high <= '0;
    end else if (valid_4) begin
      cumulative_high <= cumulative_high + term_high + 21'(carry);
    end
  end

  always_ff @(posedge low_clk) begin
    term_high <= term_3[41:21];
  end

  assign cumulative = {cumulative_high, cumulative_low};

  assign busy = valid_1 || valid_2 || valid_3 || valid_4;

endmodule
