// Lane record queue
module bpc_lane_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_last,
  input  logic [2:0]  push_tag,
  input  logic [4:0]  push_pass,
  input  logic [47:0] push_data,
  output logic        full,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_last,
  output logic [2:0]  rec_tag,
  output logic [4:0]  rec_pass,
  output logic [47:0] rec_data
);

  localparam int WIDTH = 1 + 3 + 5 + 48;

  logic [1:0]             count;
  logic [1:0][WIDTH-1:0]  slots;
  logic                   pop;
  logic [1:0]             count_after_pop;

  assign pop = rec_valid && rec_ready;
  assign count_after_pop = count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_after_pop + 2'(push);
    end
  end

  logic slots_enable;
  logic slots_clk;

  assign slots_enable = push || pop;

  bpc_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (slots_enable),
    .test_enable (scan_en),
    .gated_clk   (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (push && count_after_pop == 2'(slot)) begin
        slots[slot] <= {push_last, push_tag, push_pass, push_data};
      end else if (pop && slot == 0) begin
        slots[0] <= slots[1];
      end
    end
  end

  assign full = (count == 2'd2);
  assign rec_valid = (count != '0);
  assign {rec_last, rec_tag, rec_pass, rec_data} = slots[0];

  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full)
    else $error("record pushed into a full queue");

endmodule
