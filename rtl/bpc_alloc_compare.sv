// Slope compare
module bpc_alloc_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [32:0] reduction_1,
  input  logic [14:0] rate_1,
  input  logic [3:0]  shift_1,
  input  logic [32:0] reduction_2,
  input  logic [14:0] rate_2,
  input  logic [3:0]  shift_2,
  output logic        done,
  output logic        greater,
  output logic        equal
);

  // Compares (reduction_2 * rate_1) << shift_2 with
  // (reduction_1 * rate_2) << shift_1. Both products pass one after the
  // other through a two-stage multiplier, the first is held, and the shifts
  // are applied in the compare stage.

  logic [3:0]  pipe;
  logic        second;
  logic [32:0] factor_reduction;
  logic [14:0] factor_rate;
  logic [3:0]  factor_shift;
  logic [40:0] partial_low;
  logic [39:0] partial_high;
  logic [3:0]  partial_shift;
  logic [47:0] product;
  logic [3:0]  product_shift;
  logic [47:0] first;
  logic [3:0]  first_shift;
  logic        partial_clk;
  logic        product_clk;
  logic        first_clk;

  // track the two operands through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= 4'd0;
    end else begin
      pipe <= {pipe[2:0], start};
    end
  end

  assign second = pipe[0];
  assign done = pipe[3];

  // pick the factors, first product then second
  assign factor_reduction = second ? reduction_1 : reduction_2;
  assign factor_rate = second ? rate_2 : rate_1;
  assign factor_shift = second ? shift_1 : shift_2;

  // stage 1: partial products over the low and high rate bits
  bpc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (start || pipe[0]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= factor_reduction * factor_rate[7:0];
    partial_high <= factor_reduction * factor_rate[14:8];
    partial_shift <= factor_shift;
  end

  // stage 2: sum
  bpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (pipe[0] || pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 48'(partial_low) + {partial_high, 8'd0};
    product_shift <= partial_shift;
  end

  // hold the first product
  bpc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= product;
    first_shift <= product_shift;
  end

  // shift and compare
  always_ff @(posedge clk) begin
    if (pipe[2]) begin
      greater <= (60'(first) << first_shift) > (60'(product) << product_shift);
      equal <= (60'(first) << first_shift) == (60'(product) << product_shift);
    end
  end

endmodule
