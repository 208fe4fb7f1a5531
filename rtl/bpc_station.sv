// Bus station register
module bpc_station #(
  parameter int WIDTH = 1,
  parameter bit GATE_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // carry the data without reset, loaded only with valid where gated
  if (GATE_DATA) begin : g_gated
    logic data_clk;

    // Every reader of a gated station checks valid_out, so the word held
    // between loads is never used.
    bpc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_out <= data_in;
    end
  end else begin : g_free
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      data_out <= data_in;
    end
  end

endmodule
