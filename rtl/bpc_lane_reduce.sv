// Lane distortion reduction
module bpc_lane_reduce (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk) begin
    sorting_1 <= in_sorting;
    bit_1 <= in_bit;
    term_1 <= signed'({2'b00, in_value, 2'b00}) - signed'({1'b0, offset});
  end

  // times 3 for a new coefficient, times -1 for a refinement bit of 0
  always_ff @(posedge clk) begin
    if (sorting_1) begin
      term_2 <= 21'(term_1) + (21'(term_1) <<< 1);
    end else if (bit_1) begin
      term_2 <= 21'(term_1);
    end else begin
      term_2 <= -21'(term_1);
    end
  end

  // scale by 2^p
  always_ff @(posedge clk) begin
    term_3 <= 42'(term_2) <<< plane;
  end

  // accumulate in two halves, the carry one cycle behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cumulative_low <= '0;
      cumulative_high <= '0;
      carry <= 1'b0;
    end else if (clear) begin
      cumulative_low <= '0;
      cumulative_high <= '0;
      carry <= 1'b0;
    end else begin
      if (valid_3) begin
        {carry, cumulative_low} <= {1'b0, cumulative_low} + {1'b0, term_3[20:0]};
      end else begin
        carry <= 1'b0;
      end
      if (valid_4) begin
        cumulative_high <= cumulative_high + term_high + 21'(carry);
      end
    end
  end

  always_ff @(posedge clk) begin
    term_high <= term_3[41:21];
  end

  assign cumulative = {cumulative_high, cumulative_low};

  assign busy = valid_1 || valid_2 || valid_3 || valid_4;

endmodule
