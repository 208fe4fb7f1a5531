// Lane bit packer and stream port
module bpc_lane_packer #(
  parameter int FLIGHT_BITS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [1:0][63:0] queue_data;
  logic [1:0][7:0]  queue_index;
  logic        write;
  logic [1:0]  queued_after_write;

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

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    word <= shifted[63:0];
  end

  // two-word buffer in front of the stream memory
  assign write = (queued != '0) && !sr_req;
  assign queued_after_write = queued - 2'(write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued_after_write + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (push && queued_after_write == 2'(slot)) begin
        queue_data[slot] <= complete ? push_data : padded;
        queue_index[slot] <= word_index;
      end else if (write && slot == 0) begin
        queue_data[0] <= queue_data[1];
        queue_index[0] <= queue_index[1];
      end
    end
  end

  // stream memory port, interleaver read first
  assign stream_en = sr_req || write;
  assign stream_wr = !sr_req;
  assign stream_addr = sr_req ? sr_addr : {stream_bank, queue_index[0]};

  assign stream_data = queue_data[0];

  // stop new entries while the buffer could not take the bits in flight
  assign hold = (queued == 2'd2) || (queued == 2'd1 && 7'(fill) >= 7'(64 - FLIGHT_BITS));
  assign idle = (queued == '0) && (fill == '0);

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queued == 2'd2 && !write))
    else $error("stream word buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(flush && in_count != '0))
    else $error("stream flush while bits arrive");

endmodule
