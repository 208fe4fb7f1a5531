// Lane list reader
module bpc_lane_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        load_region,
  input  logic [8:0]  load_start,
  input  logic [9:0]  load_count,
  input  logic        list_wr_en,
  input  logic [8:0]  list_wr_addr,
  output logic        list_rd_en,
  output logic [8:0]  list_rd_addr,
  input  logic [31:0] list_rd_data,
  input  logic        take,
  output logic        head_valid,
  output logic [10:0] head_entry,
  output logic        idle,
  output logic [8:0]  next_entry
);

  // reads in flight plus entries held never exceed the read latency
  localparam int DEPTH = 3;

  logic        region;
  logic [8:0]  pointer;
  logic [9:0]  left;
  logic        left_nonzero;
  logic        word_held;
  logic [1:0]  occupancy;
  logic        flight_1;
  logic        flight_2;
  logic        half_1;
  logic        half_2;
  logic [1:0]  held;
  logic [DEPTH-1:0][10:0] buffer;
  logic        room;
  logic        collide;
  logic        fetch;
  logic [10:0] returned;
  logic [1:0]  held_after_take;

  // fetch one entry a cycle while entries are left and a slot is free
  assign room = (occupancy < 2'(DEPTH)) || take;
  assign list_rd_addr = {region, pointer[8:1]};
  assign collide = list_wr_en && (list_wr_addr == list_rd_addr);
  assign fetch = left_nonzero && room && !collide;

  // An odd entry fetched after its even neighbour is in the word that the
  // capture register holds, so it needs no read. No write reaches an entry
  // before it is fetched.
  assign list_rd_en = fetch && !(pointer[0] && word_held);

  logic pointer_enable;
  logic pointer_clk;

  // runs in reset too, since a reset that starts low gives no edge
  assign pointer_enable = load || fetch || !rst_n;

  bpc_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 1'b0;
      pointer <= '0;
      left <= '0;
      left_nonzero <= 1'b0;
      word_held <= 1'b0;
    end else if (load) begin
      region <= load_region;
      pointer <= load_start;
      left <= load_count;
      left_nonzero <= (load_count != '0);
      word_held <= 1'b0;
    end else if (fetch) begin
      pointer <= pointer + 9'd1;
      left <= left - 10'd1;
      left_nonzero <= (left != 10'd1);
      word_held <= 1'b1;
    end
  end

  // track reads through the macro and its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      occupancy <= '0;
    end else begin
      flight_1 <= fetch;
      flight_2 <= flight_1;
      occupancy <= occupancy + 2'(fetch) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    half_1 <= pointer[0];
    half_2 <= half_1;
  end

  // skid buffer, head in slot 0
  assign returned = half_2 ? list_rd_data[26:16] : list_rd_data[10:0];
  assign held_after_take = held - 2'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_after_take + 2'(flight_2);
    end
  end

  logic buffer_enable;
  logic buffer_clk;

  assign buffer_enable = flight_2 || take;

  bpc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (flight_2 && held_after_take == 2'(slot)) begin
        buffer[slot] <= returned;
      end else if (take && slot < DEPTH - 1) begin
        buffer[slot] <= buffer[slot+1];
      end
    end
  end

  assign head_valid = (held != '0);
  assign head_entry = buffer[0];
  assign idle = !left_nonzero && (occupancy == '0);
  assign next_entry = pointer;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) take |-> head_valid)
    else $error("list entry taken from an empty skid buffer");
  assert property (@(posedge clk) disable iff (!rst_n) !(flight_2 && !take && held == 2'(DEPTH)))
    else $error("skid buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n) load |-> idle)
    else $error("list reader loaded while busy");
  assert property (@(posedge clk) disable iff (!rst_n)
                   word_held && pointer[0] && left_nonzero && list_wr_en |-> list_wr_addr != list_rd_addr)
    else $error("list write to the word that a skipped read takes from the capture register");

endmodule
