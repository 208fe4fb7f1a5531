// Segment interleaver
module bpc_interleave #(
  parameter int NUM_LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           seg_valid,
  output logic                           seg_ready,
  input  logic [2:0][3:0]                seg_first_plane,
  input  logic [2:0][4:0]                seg_passes,
  input  logic [2:0][14:0]               seg_bytes,
  input  logic [2:0][1:0]                seg_lane,
  input  logic [2:0]                     seg_bank,
  output logic [NUM_LANES-1:0]           sr_req,
  output logic [8:0]                     sr_addr,
  input  logic [NUM_LANES-1:0][63:0]     sr_rdata,
  input  logic [NUM_LANES-1:0]           sr_rvalid,
  output logic [NUM_LANES-1:0][1:0]      stream_release,
  output logic                           ob_valid,
  output logic [7:0]                     ob_data,
  input  logic                           ob_ready,
  output logic                           busy
);

  import bpc_pkg::*;

  // stream words that hold a block's bytes
  function automatic logic [12:0] word_count(logic [14:0] bytes);
    return 13'((16'(bytes) + 16'd7) >> 3);
  endfunction

  // Words in flight plus words buffered never exceed the depth, which
  // covers the 5-cycle read round trip.
  localparam int DEPTH = 5;
  localparam int PTR_BITS = 3;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_BLOCK
  } send_state_t;

  // segment descriptor
  logic [2:0][3:0]  first_plane;
  logic [2:0][4:0]  passes;
  logic [2:0][14:0] byte_count;
  logic [2:0][1:0]  lane;
  logic [2:0]       bank;
  logic [7:0]       segment_number;
  logic             accept;
  logic             descriptor_clk;

  // read requests
  logic                request_active;
  logic [1:0]          request_block;
  logic [12:0]         request_word;
  logic [12:0]         request_words;
  logic [PTR_BITS-1:0] reserved;
  logic                send_request;
  logic                request_block_done;
  logic [14:0]         next_request_count;
  logic [1:0]          request_lane;
  logic                request_bank;
  logic [1:0]          send_lane;
  logic                send_bank;
  logic [14:0]         next_count;
  logic                request_enable;
  logic                request_clk;

  // prefetch buffer
  logic [DEPTH-1:0][63:0] buffer;
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    read_ptr;
  logic [PTR_BITS-1:0]    count;
  logic                   push;
  logic                   pop;
  logic [63:0]            return_data;
  logic [63:0]            head;
  logic                   pointer_enable;
  logic                   pointer_clk;

  // byte sequencer
  send_state_t  send_state;
  logic [3:0]   header_index;
  logic [1:0]   send_block;
  logic [14:0]  bytes_left;
  logic [2:0]   byte_index;
  logic [95:0]  header;
  logic [7:0]   header_byte;
  logic [7:0]   block_byte;
  logic         ob_free;
  logic         load_header;
  logic         load_block;
  logic         empty_block;
  logic         block_end;
  logic         ob_last;
  logic [1:0]   ob_lane;
  logic         ob_bank;
  logic [NUM_LANES-1:0][1:0] release_next;
  logic         sequence_enable;
  logic         sequence_clk;
  logic         byte_enable;
  logic         byte_clk;
  logic         output_enable;
  logic         output_clk;

  // Descriptor
  assign seg_ready = (send_state == SEND_IDLE) && !request_active;
  assign accept = seg_valid && seg_ready;

  bpc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    first_plane <= seg_first_plane;
    passes <= seg_passes;
    byte_count <= seg_bytes;
    lane <= seg_lane;
    bank <= seg_bank;
  end

  // Read requests

  // select the fields of the blocks being requested and sent
  always_comb begin
    next_request_count = 15'd0;
    request_lane = 2'd0;
    request_bank = 1'b0;
    send_lane = 2'd0;
    send_bank = 1'b0;
    next_count = 15'd0;
    for (int k = 0; k < 3; k++) begin
      if (request_block == 2'(k)) begin
        request_lane = lane[k];
        request_bank = bank[k];
      end
      if (send_block == 2'(k)) begin
        send_lane = lane[k];
        send_bank = bank[k];
      end
      if (request_block == 2'(k - 1)) begin
        next_request_count = byte_count[k];
      end
      if (send_block == 2'(k - 1)) begin
        next_count = byte_count[k];
      end
    end
  end

  // The word count of the block being requested is held in a register, so
  // that the block-done compare, which also opens the request gate, compares
  // two registers.
  assign request_block_done = (request_word == request_words);
  assign send_request = request_active && !request_block_done && (reserved < PTR_BITS'(DEPTH));

  // Gates of registers with a reset also run in reset, because a simulator
  // that starts with the reset already low clears such registers only at a
  // clock edge.
  assign request_enable = accept || (request_active && request_block_done) || send_request || !rst_n;

  bpc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_block <= 2'd0;
      request_word <= 13'd0;
      request_words <= 13'd0;
    end else if (accept) begin
      request_active <= 1'b1;
      request_block <= 2'd0;
      request_word <= 13'd0;
      request_words <= word_count(seg_bytes[0]);
    end else if (request_active && request_block_done) begin
      request_word <= 13'd0;
      if (request_block == 2'd2) begin
        request_active <= 1'b0;
      end else begin
        request_block <= request_block + 2'd1;
        request_words <= word_count(next_request_count);
      end
    end else if (send_request) begin
      request_word <= request_word + 13'd1;
    end
  end

  // request register, one valid per lane and a common address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_req <= '0;
    end else begin
      for (int i = 0; i < NUM_LANES; i++) begin
        sr_req[i] <= send_request && (request_lane == 2'(i));
      end
    end
  end

  always_ff @(posedge request_clk) begin
    if (send_request) begin
      sr_addr <= {request_bank, request_word[7:0]};
    end
  end

  // count buffer entries that are taken or promised
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (send_request && !pop) begin
      reserved <= reserved + 1'b1;
    end else if (pop && !send_request) begin
      reserved <= reserved - 1'b1;
    end
  end

  // Prefetch buffer

  // merge the returns; only one lane answers in a cycle
  always_comb begin
    return_data = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (sr_rvalid[i]) begin
        return_data = return_data | sr_rdata[i];
      end
    end
  end

  assign push = |sr_rvalid;

  // gate each entry's clock on its own write
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= return_data;
    end

    assign buffer[e] = entry;
  end

  assign pointer_enable = push || pop || !rst_n;

  bpc_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_ptr == PTR_BITS'(e)) begin
        head = buffer[e];
      end
    end
  end

  // Byte sequencer

  assign header = {SYNC_0, SYNC_1, segment_number,
                   first_plane[0], passes[0], byte_count[0],
                   first_plane[1], passes[1], byte_count[1],
                   first_plane[2], passes[2], byte_count[2]};
  always_comb begin
    header_byte = 8'd0;
    for (int b = 0; b < 12; b++) begin
      if (header_index == 4'(b)) begin
        header_byte = header[95 - 8 * b -: 8];
      end
    end
  end
  assign block_byte = head[6'd63 - {byte_index, 3'd0} -: 8];

  assign ob_free = !ob_valid || ob_ready;
  assign empty_block = (send_state == SEND_BLOCK) && (bytes_left == 15'd0);
  assign load_header = (send_state == SEND_HEADER) && ob_free;
  assign load_block = (send_state == SEND_BLOCK) && !empty_block && ob_free && (count != '0);
  assign block_end = empty_block || (load_block && (bytes_left == 15'd1));
  assign pop = load_block && ((byte_index == 3'd7) || (bytes_left == 15'd1));

  // step the sequencer through the header and the three blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (accept) begin
            send_state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (load_header && (header_index == 4'd11)) begin
            send_state <= SEND_BLOCK;
          end
        end
        SEND_BLOCK: begin
          if (block_end && (send_block == 2'd2)) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // header byte, block and segment number
  assign sequence_enable = accept || load_header || block_end || !rst_n;

  bpc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_index <= 4'd0;
      send_block <= 2'd0;
      segment_number <= 8'd0;
    end else if (accept) begin
      header_index <= 4'd0;
    end else if (load_header) begin
      header_index <= header_index + 4'd1;
      if (header_index == 4'd11) begin
        send_block <= 2'd0;
      end
    end else if (block_end) begin
      if (send_block == 2'd2) begin
        segment_number <= segment_number + 8'd1;
      end else begin
        send_block <= send_block + 2'd1;
      end
    end
  end

  // bytes left in the block and the byte of the word
  assign byte_enable = (load_header && (header_index == 4'd11)) || load_block || block_end || !rst_n;

  bpc_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (byte_enable),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left <= 15'd0;
      byte_index <= 3'd0;
    end else if (load_header) begin
      if (header_index == 4'd11) begin
        bytes_left <= byte_count[0];
        byte_index <= 3'd0;
      end
    end else begin
      if (load_block) begin
        bytes_left <= bytes_left - 15'd1;
        byte_index <= byte_index + 3'd1;
      end
      if (block_end) begin
        byte_index <= 3'd0;
        if (send_block != 2'd2) begin
          bytes_left <= next_count;
        end
      end
    end
  end

  // output byte register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_valid <= 1'b0;
      ob_last <= 1'b0;
    end else if (load_header || load_block) begin
      ob_valid <= 1'b1;
      ob_last <= block_end;
    end else if (ob_ready) begin
      ob_valid <= 1'b0;
      ob_last <= 1'b0;
    end
  end

  assign output_enable = load_header || load_block;

  bpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load_header) begin
      ob_data <= header_byte;
    end else if (load_block) begin
      ob_data <= block_byte;
      ob_lane <= send_lane;
      ob_bank <= send_bank;
    end
  end

  // Bank release, after the block's last byte is taken or at once when empty
  always_comb begin
    release_next = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (ob_valid && ob_ready && ob_last && (ob_lane == 2'(i))) begin
        release_next[i][ob_bank] = 1'b1;
      end
      if (empty_block && (send_lane == 2'(i))) begin
        release_next[i][send_bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_release <= '0;
    end else begin
      stream_release <= release_next;
    end
  end

  assign busy = (send_state != SEND_IDLE) || request_active || ob_valid || (|stream_release);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(sr_rvalid))
    else $error("two lanes returned words in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) push |-> (count < PTR_BITS'(DEPTH)) || pop)
    else $error("prefetch buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n) accept |-> (seg_bytes[0] <= 15'd2048) && (seg_bytes[1] <= 15'd2048) && (seg_bytes[2] <= 15'd2048))
    else $error("block byte count exceeds a stream bank");

endmodule
