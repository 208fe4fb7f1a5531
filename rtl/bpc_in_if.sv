// Input capture and FIFO
module bpc_in_if (
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_up,
  output logic [15:0] word_data,
  output logic        word_valid,
  input  logic        word_ready
);

  localparam int DEPTH = 16;
  localparam int ADDR_BITS = 4;

  // FIFO storage, written on in_clk and read on clk
  logic [15:0] memory [DEPTH];

  // in_clk domain
  logic [15:0]        capture_data;
  logic               capture_valid;
  logic               capture_ready;
  logic               capture_take;
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_pointer_sync;
  logic [ADDR_BITS:0] write_fill;
  logic [ADDR_BITS+1:0] write_claim;
  logic               core_up_sync;

  // clk domain
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_pointer_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_sync;
  logic               fifo_empty;
  logic               read_load;
  logic               read_enable;
  logic               read_clk;

  // capture the pads with the ready value of the same edge
  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= in_valid;
      capture_ready <= in_ready;
    end
  end

  always_ff @(posedge in_clk) begin
    capture_data <= in_data;
  end

  assign capture_take = capture_valid & capture_ready;

  // write the captured word
  always_ff @(posedge in_clk) begin
    if (capture_take) begin
      memory[write_pointer[ADDR_BITS-1:0]] <= capture_data;
    end
  end

  // The Gray pointer follows the binary one a cycle late, so an entry has
  // settled for a whole in_clk period before the read side can see it.
  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + {{ADDR_BITS{1'b0}}, capture_take};
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // bring the read pointer and core state over
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_read_sync
    bpc_sync u_sync (
      .clk   (in_clk),
      .rst_n (in_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  bpc_sync u_core_up_sync (
    .clk   (in_clk),
    .rst_n (in_rst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // decode the synchronized Gray pointer
  always_comb begin
    read_pointer_sync[ADDR_BITS] = read_gray_sync[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--) begin
      read_pointer_sync[bit_index] = read_pointer_sync[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  // Count the filled entries, the word in the capture register and the word
  // that the present in_ready can still admit. A new in_ready of 1 admits
  // one more word, so it may rise only while that count is below the depth.
  assign write_fill = write_pointer - read_pointer_sync;
  assign write_claim = {1'b0, write_fill}
                     + {{(ADDR_BITS+1){1'b0}}, capture_take}
                     + {{(ADDR_BITS+1){1'b0}}, in_ready};

  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_up_sync && (write_claim < (ADDR_BITS+2)'(DEPTH));
    end
  end

  // bring the write pointer over
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_write_sync
    bpc_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  assign fifo_empty = (read_gray == write_gray_sync);
  assign read_load = !fifo_empty && (!word_valid || word_ready);
  assign read_pointer_next = read_pointer + {{ADDR_BITS{1'b0}}, 1'b1};

  // hold the read word until the framer takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_load || (word_valid && !word_ready);
    end
  end

  // Clock the read pointer and the read word only for a read. The gate runs
  // in reset too, because a simulator that starts with the reset already
  // low clears the pointer only at a clock edge.
  assign read_enable = read_load || !rst_n;

  bpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // advance the read pointer
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // read the entry that the synchronized pointer has made valid
  always_ff @(posedge read_clk) begin
    word_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  // check the write side never overruns
  assert property (@(posedge in_clk) disable iff (!in_rst_n)
                   capture_take |-> write_fill < (ADDR_BITS+1)'(DEPTH))
    else $error("input FIFO written while full");

endmodule
