// Lane bit packer and stream port
module bpc_lane_packer #(
  parameter int FLIGHT_BITS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        stream_bank,
  input  logic [1:0]  in_count,
  input  logic [1:0]  in_bits,
  input  logic        flush,
  output logic        hold,
  output logic        idle,
  output logic [14:0] bit_count,
  input  logic        sr_req,
  input  logic [8:0]  sr_addr,
  output logic        stream_en,
  output logic        stream_wr,
  output logic [8:0]  stream_addr,
  output logic [63:0] stream_data
);

  logic [63:0] word;
  logic [5:0]  fill;
  logic [7:0]  word_index;
  logic [64:0] shifted;
  logic        complete;
  logic        push;
  logic [63:0] push_data;
  logic [63:0] padded;
  logic [1:0]  queued;
  logic        push_slot;
  logic        write_slot;
  logic [1:0][63:0] queue_data;
  logic [1:0][7:0]  queue_index;
  logic        write;

  // shift the new bits in at the bottom, first bit higher
  always_comb begin
    shifted = {1'b0, word};
    if (in_count == 2'd1) begin
      shifted = {word, in_bits[1]};
    end else if (in_count == 2'd2) begin
      shifted = {word[62:0], in_bits[1], in_bits[0]};
    end
  end

  assign complete = (7'(fill) + 7'(in_count)) >= 7'd64;

  // a word completes after its 64th bit; the second bit of a pair may spill
  always_comb begin
    push_data = shifted[63:0];
    if (fill == 6'd63 && in_count == 2'd2) begin
      push_data = shifted[64:1];
    end
  end

  // left-align a partial last word, low bits zero
  assign padded = word << (7'd64 - 7'(fill));

  assign push = complete || (flush && fill != '0 && queued != 2'd2);

  // The word and its counts change only with new bits, a flush or a clear. A
  // word completes only as bits arrive, so the flush term stands for push.
  // The clock also runs in reset, since a reset that starts low gives no edge.
  logic word_enable;
  logic word_clk;

  assign word_enable = clear || (in_count != '0) || (flush && fill != '0 && queued != 2'd2)
                       || !rst_n;

  bpc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      bit_count <= '0;
      word_index <= '0;
    end else if (clear) begin
      fill <= '0;
      bit_count <= '0;
      word_index <= '0;
    end else begin
      fill <= fill + 6'(in_count);
      bit_count <= bit_count + 15'(in_count);
      if (push) begin
        word_index <= word_index + 8'd1;
      end
      if (!complete && push) begin
        fill <= '0;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    word <= shifted[63:0];
  end

  // Two-word buffer in front of the stream memory. Each slot holds its word
  // until it is written, so a slot loads only when a word is pushed into it.
  assign write = (queued != '0) && !sr_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      push_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      queued <= queued - 2'(write) + 2'(push);
      if (push) begin
        push_slot <= !push_slot;
      end
      if (write) begin
        write_slot <= !write_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [63:0] data;
    logic [7:0]  index;

    assign slot_enable = push && (push_slot == slot[0]);

    bpc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= complete ? push_data : padded;
      index <= word_index;
    end

    assign queue_data[slot] = data;
    assign queue_index[slot] = index;
  end

  // stream memory port, interleaver read first
  assign stream_en = sr_req || write;
  assign stream_wr = !sr_req;
  assign stream_addr = sr_req ? sr_addr : {stream_bank, queue_index[write_slot]};

  assign stream_data = queue_data[write_slot];

  // stop new entries while the buffer could not take the bits in flight
  assign hold = (queued == 2'd2) || (queued == 2'd1 && 7'(fill) >= 7'(64 - FLIGHT_BITS));
  assign idle = (queued == '0) && (fill == '0);

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queued == 2'd2 && !write))
    else $error("stream word buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(flush && in_count != '0))
    else $error("stream flush while bits arrive");

endmodule
