// Rate allocator
module bpc_alloc #(
  parameter int NUM_LANES = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [NUM_LANES-1:0]           rec_valid,
  output logic [NUM_LANES-1:0]           rec_ready,
  input  logic [NUM_LANES-1:0]           rec_last,
  input  logic [NUM_LANES-1:0][2:0]      rec_tag,
  input  logic [NUM_LANES-1:0][4:0]      rec_pass,
  input  logic [NUM_LANES-1:0][47:0]     rec_data,
  output logic                           seg_valid,
  input  logic                           seg_ready,
  output logic [2:0][3:0]                seg_first_plane,
  output logic [2:0][4:0]                seg_passes,
  output logic [2:0][14:0]               seg_bytes,
  output logic [2:0][1:0]                seg_lane,
  output logic [2:0]                     seg_bank,
  output logic                           busy
);

  import bpc_pkg::*;

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  typedef enum logic [4:0] {
    IDLE,
    HULL_INIT,
    HULL_NEXT,
    HULL_READ_J,
    HULL_WAIT_J,
    HULL_SKIP,
    HULL_TEST,
    HULL_CMP,
    HULL_READ_A,
    HULL_WAIT_A,
    HULL_APPEND,
    SEL_ROUND,
    SEL_BLOCK,
    SEL_READ_A,
    SEL_WAIT_A,
    SEL_READ_B,
    SEL_WAIT_B,
    SEL_SEG,
    SEL_CMP,
    SEL_TAKE,
    SEL_NEXT,
    SEL_CHECK,
    SEL_FIT,
    OFFER
  } state_t;

  // table address: six areas of 32 records, slot major
  function automatic logic [7:0] table_address(logic slot, logic [1:0] block, logic [4:0] pass);
    logic [2:0] area;
    area = slot ? (3'd3 + {1'b0, block}) : {1'b0, block};
    return {area, pass - 5'd1};
  endfunction

  function automatic logic [12:0] byte_count(logic [14:0] rate);
    return 13'(({1'b0, rate} + 16'd7) >> 3);
  endfunction

  function automatic logic [3:0] plane_shift(logic [3:0] plane);
    logic [4:0] twice;
    twice = {plane, 1'b0};
    return (twice > 5'd18) ? 4'(twice - 5'd18) : 4'd0;
  endfunction

  // highest hull point below limit, 0 when none
  function automatic logic [4:0] highest_below(logic [30:1] mask, logic [4:0] limit);
    logic [4:0] found;
    found = 5'd0;
    for (int p = 1; p <= 30; p++) begin
      if (mask[p] && (5'(p) < limit)) begin
        found = 5'(p);
      end
    end
    return found;
  endfunction

  // lowest hull point above limit, 0 when none
  function automatic logic [4:0] lowest_above(logic [30:1] mask, logic [4:0] limit);
    logic [4:0] found;
    found = 5'd0;
    for (int p = 30; p >= 1; p--) begin
      if (mask[p] && (5'(p) > limit)) begin
        found = 5'(p);
      end
    end
    return found;
  endfunction

  // Record input

  logic [LANE_BITS-1:0] last_lane;
  logic [NUM_LANES-1:0] grant;
  logic [LANE_BITS-1:0] grant_lane;
  logic                 accept;
  logic                 write_valid;
  logic                 write_last;
  logic [2:0]           write_tag;
  logic [7:0]           write_address;
  logic [47:0]          write_data;
  logic                 write_clk;
  logic                 granted_last;
  logic [2:0]           granted_tag;
  logic [4:0]           granted_pass;
  logic [47:0]          granted_data;

  // pick lanes round robin, starting after the one served last
  always_comb begin
    grant = '0;
    grant_lane = last_lane;
    for (int offset = NUM_LANES; offset >= 1; offset--) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        if ((i == (int'(last_lane) + offset) % NUM_LANES) && rec_valid[i]) begin
          grant = '0;
          grant[i] = 1'b1;
          grant_lane = LANE_BITS'(i);
        end
      end
    end
  end

  // select the granted record
  always_comb begin
    granted_last = 1'b0;
    granted_tag = 3'd0;
    granted_pass = 5'd0;
    granted_data = 48'd0;
    for (int i = 0; i < NUM_LANES; i++) begin
      if (grant[i]) begin
        granted_last = rec_last[i];
        granted_tag = rec_tag[i];
        granted_pass = rec_pass[i];
        granted_data = rec_data[i];
      end
    end
  end

  assign rec_ready = grant;
  assign accept = |rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
      if (accept) begin
        last_lane <= grant_lane;
      end
    end
  end

  bpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_last <= granted_last;
    write_tag <= granted_tag;
    write_address <= table_address(granted_tag[2], granted_tag[1:0], granted_pass);
    write_data <= granted_data;
  end

  // Block records, one bank of flops per slot

  logic [1:0][2:0][3:0] plane;
  logic [1:0][2:0][4:0] pass_count;
  logic [1:0][2:0]      stream_bank;
  logic [1:0][2:0][1:0] lane;
  logic [1:0][15:0]     budget;
  logic [1:0][2:0]      done;
  logic                 slot;
  logic                 offer_taken;
  logic                 done_enable;
  logic                 done_clk;

  // Run the gates of registers with a reset also while in reset: a simulator
  // that starts with the reset already low sees no reset edge, and clears
  // these registers only at a clock edge.
  assign done_enable = offer_taken || (write_valid && write_last) || !rst_n;

  bpc_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_enable),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic            slot_clk;
    logic            slot_write;
    logic [2:0][3:0] slot_plane;
    logic [2:0][4:0] slot_pass_count;
    logic [2:0]      slot_bank;
    logic [2:0][1:0] slot_lane;
    logic [15:0]     slot_budget;

    assign slot_write = write_valid && write_last && (write_tag[2] == 1'(s));

    bpc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_budget <= write_data[15:0];
      for (int b = 0; b < 3; b++) begin
        if (write_tag[1:0] == 2'(b)) begin
          slot_plane[b] <= write_data[43:40];
          slot_pass_count[b] <= write_data[39:35];
          slot_bank[b] <= write_data[34];
          slot_lane[b] <= write_data[33:32];
        end
      end
    end

    assign plane[s] = slot_plane;
    assign pass_count[s] = slot_pass_count;
    assign stream_bank[s] = slot_bank;
    assign lane[s] = slot_lane;
    assign budget[s] = slot_budget;

    always_ff @(posedge done_clk or negedge rst_n) begin
      if (!rst_n) begin
        done[s] <= 3'd0;
      end else if (offer_taken && (slot == 1'(s))) begin
        done[s] <= 3'd0;
      end else if (slot_write) begin
        done[s][write_tag[1:0]] <= 1'b1;
      end
    end
  end

  // Record table

  state_t      state;
  logic        table_write;
  logic        table_read;
  logic        read_request;
  logic [7:0]  read_address;
  logic [4:0]  read_pass;
  logic [1:0]  read_pipe;
  logic        read_valid;
  logic [47:0] read_data;

  // pass records take the port ahead of allocator reads
  assign table_write = write_valid && !write_last;
  assign read_request = (state == HULL_READ_J) || (state == HULL_READ_A) ||
                        (state == SEL_READ_A) || (state == SEL_READ_B);
  assign table_read = read_request && !table_write;

  bpc_sram_1p256x48 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (table_write || table_read),
    .wr      (table_write),
    .addr    (table_write ? write_address : read_address),
    .wr_data (write_data),
    .rd_data (read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 2'd0;
    end else begin
      read_pipe <= {read_pipe[0], table_read};
    end
  end

  assign read_valid = read_pipe[1];

  // Allocation datapath

  logic [1:0]        block;
  logic [4:0]        pass_j;
  logic [4:0]        index_a;
  logic [4:0]        index_b;
  logic [2:0][30:1]  mask;
  logic [30:1]       block_mask;
  logic [4:0]        block_position;
  logic [3:0]        block_plane;
  logic [4:0]        block_pass_count;
  logic [4:0]        new_a;
  logic [4:0]        next_point;
  logic [2:0][4:0]   position;
  logic [2:0][12:0]  block_bytes;
  logic [1:0]        best;
  logic              best_valid;
  logic [4:0]        best_next;
  logic [12:0]       best_bytes;
  logic [14:0]       total;
  logic              compare_start;
  logic              compare_done;
  logic              compare_greater;
  logic              compare_equal;

  // hull points a, b and candidate j, each as (rate, reduction)
  logic [14:0] rate_a;
  logic [32:0] reduction_a;
  logic [14:0] rate_b;
  logic [32:0] reduction_b;
  logic [14:0] rate_j;
  logic [32:0] reduction_j;

  // hull segments for the compare
  logic [14:0] seg1_rate;
  logic [32:0] seg1_reduction;
  logic [3:0]  seg1_shift;
  logic [14:0] seg2_rate;
  logic [32:0] seg2_reduction;
  logic [3:0]  seg2_shift;

  logic [14:0] rate_ba;
  logic [33:0] reduction_ba;
  logic [14:0] rate_jb;
  logic [33:0] reduction_jb;

  // select the current block's state
  always_comb begin
    block_mask = '0;
    block_position = 5'd0;
    block_plane = 4'd0;
    block_pass_count = 5'd0;
    for (int b = 0; b < 3; b++) begin
      if (block == 2'(b)) begin
        block_mask = mask[b];
        block_position = position[b];
        block_plane = plane[slot][b];
        block_pass_count = pass_count[slot][b];
      end
    end
  end

  assign new_a = highest_below(block_mask, index_a);
  assign next_point = lowest_above(block_mask, block_position);

  always_comb begin
    if (state == HULL_READ_J) begin
      read_pass = pass_j;
    end else if ((state == HULL_READ_A) || (state == SEL_READ_A)) begin
      read_pass = index_a;
    end else begin
      read_pass = index_b;
    end
  end

  assign read_address = table_address(slot, block, read_pass);

  // differences b - a and j - b
  assign rate_ba = rate_b - rate_a;
  assign reduction_ba = {reduction_b[32], reduction_b} - {reduction_a[32], reduction_a};
  assign rate_jb = rate_j - rate_b;
  assign reduction_jb = {reduction_j[32], reduction_j} - {reduction_b[32], reduction_b};

  // point a
  logic load_a;
  logic clear_a;
  logic point_a_clk;

  assign clear_a = ((state == HULL_CMP) && compare_done && (compare_greater || compare_equal) &&
                    (index_a != 5'd0) && (new_a == 5'd0)) ||
                   ((state == SEL_BLOCK) && (next_point != 5'd0) && (block_position == 5'd0));
  assign load_a = clear_a || (state == HULL_APPEND) ||
                  (((state == HULL_WAIT_A) || (state == SEL_WAIT_A)) && read_valid);

  bpc_clock_gate u_point_a_gate (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (scan_en),
    .gated_clk   (point_a_clk)
  );

  always_ff @(posedge point_a_clk) begin
    if (clear_a) begin
      rate_a <= 15'd0;
      reduction_a <= 33'd0;
    end else if (state == HULL_APPEND) begin
      rate_a <= rate_b;
      reduction_a <= reduction_b;
    end else begin
      rate_a <= read_data[47:33];
      reduction_a <= read_data[32:0];
    end
  end

  // point b
  logic load_b;
  logic point_b_clk;

  assign load_b = (state == HULL_INIT) || (state == HULL_APPEND) ||
                  ((state == HULL_CMP) && compare_done && (compare_greater || compare_equal)) ||
                  ((state == SEL_WAIT_B) && read_valid);

  bpc_clock_gate u_point_b_gate (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (scan_en),
    .gated_clk   (point_b_clk)
  );

  always_ff @(posedge point_b_clk) begin
    if (state == HULL_INIT) begin
      rate_b <= 15'd0;
      reduction_b <= 33'd0;
    end else if (state == HULL_APPEND) begin
      rate_b <= rate_j;
      reduction_b <= reduction_j;
    end else if (state == HULL_CMP) begin
      rate_b <= rate_a;
      reduction_b <= reduction_a;
    end else begin
      rate_b <= read_data[47:33];
      reduction_b <= read_data[32:0];
    end
  end

  // point j
  logic load_j;
  logic point_j_clk;

  assign load_j = (state == HULL_WAIT_J) && read_valid;

  bpc_clock_gate u_point_j_gate (
    .clk         (clk),
    .enable      (load_j),
    .test_enable (scan_en),
    .gated_clk   (point_j_clk)
  );

  always_ff @(posedge point_j_clk) begin
    rate_j <= read_data[47:33];
    reduction_j <= read_data[32:0];
  end

  // segment 1: a to b in the hull, best so far in the selection
  logic load_seg1;
  logic seg1_clk;

  assign load_seg1 = (state == HULL_TEST) || (state == SEL_TAKE);

  bpc_clock_gate u_seg1_gate (
    .clk         (clk),
    .enable      (load_seg1),
    .test_enable (scan_en),
    .gated_clk   (seg1_clk)
  );

  always_ff @(posedge seg1_clk) begin
    if (state == SEL_TAKE) begin
      seg1_rate <= seg2_rate;
      seg1_reduction <= seg2_reduction;
      seg1_shift <= seg2_shift;
    end else begin
      seg1_rate <= rate_ba;
      seg1_reduction <= reduction_ba[32:0];
      seg1_shift <= 4'd0;
    end
  end

  // segment 2: b to j in the hull, the candidate in the selection
  logic load_seg2;
  logic seg2_clk;

  assign load_seg2 = (state == HULL_TEST) || (state == SEL_SEG);

  bpc_clock_gate u_seg2_gate (
    .clk         (clk),
    .enable      (load_seg2),
    .test_enable (scan_en),
    .gated_clk   (seg2_clk)
  );

  always_ff @(posedge seg2_clk) begin
    if (state == SEL_SEG) begin
      seg2_rate <= rate_ba;
      seg2_reduction <= reduction_ba[32:0];
      seg2_shift <= plane_shift(block_plane);
    end else begin
      seg2_rate <= rate_jb;
      seg2_reduction <= reduction_jb[32:0];
      seg2_shift <= 4'd0;
    end
  end

  // slope compare, greater when segment 2 is steeper
  bpc_alloc_compare u_compare (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (compare_start),
    .reduction_1 (seg1_reduction),
    .rate_1      (seg1_rate),
    .shift_1     (seg1_shift),
    .reduction_2 (seg2_reduction),
    .rate_2      (seg2_rate),
    .shift_2     (seg2_shift),
    .done        (compare_done),
    .greater     (compare_greater),
    .equal       (compare_equal)
  );

  // Control

  logic slot_done;
  logic total_fits;
  logic hull_drop;

  assign slot_done = &done[slot];
  assign total_fits = ({1'b0, total} <= budget[slot]);
  assign hull_drop = (state == HULL_CMP) && compare_done && (compare_greater || compare_equal);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 1'b0;
      block <= 2'd0;
      best_valid <= 1'b0;
      compare_start <= 1'b0;
    end else begin
      compare_start <= 1'b0;
      case (state)
        IDLE: begin
          if (slot_done) begin
            block <= 2'd0;
            state <= HULL_INIT;
          end
        end

        // build the hull of one block
        HULL_INIT: begin
          state <= HULL_NEXT;
        end
        HULL_NEXT: begin
          if (pass_j == block_pass_count) begin
            if (block == 2'd2) begin
              state <= SEL_ROUND;
            end else begin
              block <= block + 2'd1;
              state <= HULL_INIT;
            end
          end else begin
            state <= HULL_READ_J;
          end
        end
        HULL_READ_J: begin
          if (table_read) begin
            state <= HULL_WAIT_J;
          end
        end
        HULL_WAIT_J: begin
          if (read_valid) begin
            state <= HULL_SKIP;
          end
        end
        HULL_SKIP: begin
          if ($signed(reduction_j) <= $signed(reduction_b)) begin
            state <= HULL_NEXT;
          end else if (index_b == 5'd0) begin
            state <= HULL_APPEND;
          end else begin
            state <= HULL_TEST;
          end
        end
        HULL_TEST: begin
          compare_start <= 1'b1;
          state <= HULL_CMP;
        end
        HULL_CMP: begin
          if (compare_done) begin
            if (compare_greater || compare_equal) begin
              // drop b; a becomes the top
              if (index_a == 5'd0) begin
                state <= HULL_APPEND;
              end else if (new_a == 5'd0) begin
                state <= HULL_TEST;
              end else begin
                state <= HULL_READ_A;
              end
            end else begin
              state <= HULL_APPEND;
            end
          end
        end
        HULL_READ_A: begin
          if (table_read) begin
            state <= HULL_WAIT_A;
          end
        end
        HULL_WAIT_A: begin
          if (read_valid) begin
            state <= HULL_TEST;
          end
        end
        HULL_APPEND: begin
          state <= HULL_NEXT;
        end

        // select truncation points
        SEL_ROUND: begin
          block <= 2'd0;
          best_valid <= 1'b0;
          state <= SEL_BLOCK;
        end
        SEL_BLOCK: begin
          if (next_point == 5'd0) begin
            state <= SEL_NEXT;
          end else if (block_position == 5'd0) begin
            state <= SEL_READ_B;
          end else begin
            state <= SEL_READ_A;
          end
        end
        SEL_READ_A: begin
          if (table_read) begin
            state <= SEL_WAIT_A;
          end
        end
        SEL_WAIT_A: begin
          if (read_valid) begin
            state <= SEL_READ_B;
          end
        end
        SEL_READ_B: begin
          if (table_read) begin
            state <= SEL_WAIT_B;
          end
        end
        SEL_WAIT_B: begin
          if (read_valid) begin
            state <= SEL_SEG;
          end
        end
        SEL_SEG: begin
          if (best_valid) begin
            compare_start <= 1'b1;
            state <= SEL_CMP;
          end else begin
            state <= SEL_TAKE;
          end
        end
        SEL_CMP: begin
          if (compare_done) begin
            if (compare_greater) begin
              state <= SEL_TAKE;
            end else begin
              state <= SEL_NEXT;
            end
          end
        end
        SEL_TAKE: begin
          best_valid <= 1'b1;
          state <= SEL_NEXT;
        end
        SEL_NEXT: begin
          if (block == 2'd2) begin
            state <= SEL_CHECK;
          end else begin
            block <= block + 2'd1;
            state <= SEL_BLOCK;
          end
        end
        SEL_CHECK: begin
          if (best_valid) begin
            state <= SEL_FIT;
          end else begin
            state <= OFFER;
          end
        end
        SEL_FIT: begin
          if (total_fits) begin
            state <= SEL_ROUND;
          end else begin
            state <= OFFER;
          end
        end

        // offer the descriptor
        OFFER: begin
          if (seg_ready) begin
            slot <= !slot;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hull point indices
  logic index_enable;
  logic index_clk;

  // Step pass_j in every HULL_NEXT cycle and load a and b in every SEL_BLOCK
  // cycle, even where no pass or hull segment is left, to keep the pass
  // count compare and next_point out of the gate enable. None of these is
  // read before its next load.
  assign index_enable = (state == HULL_INIT) || (state == HULL_NEXT) || hull_drop ||
                        (state == HULL_APPEND) || (state == SEL_BLOCK) || !rst_n;

  bpc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_j <= 5'd0;
      index_a <= 5'd0;
      index_b <= 5'd0;
    end else if (state == HULL_INIT) begin
      pass_j <= 5'd0;
      index_b <= 5'd0;
    end else if (state == HULL_NEXT) begin
      pass_j <= pass_j + 5'd1;
    end else if (hull_drop) begin
      index_b <= index_a;
      index_a <= new_a;
    end else if (state == HULL_APPEND) begin
      index_a <= index_b;
      index_b <= pass_j;
    end else if (state == SEL_BLOCK) begin
      index_a <= block_position;
      index_b <= next_point;
    end
  end

  // hull masks
  logic mask_enable;
  logic mask_clk;

  assign mask_enable = (state == HULL_INIT) || hull_drop || (state == HULL_APPEND) || !rst_n;

  bpc_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (state == HULL_INIT) begin
      mask[block] <= '0;
    end else if (hull_drop) begin
      mask[block][index_b] <= 1'b0;
    end else if (state == HULL_APPEND) begin
      mask[block][pass_j] <= 1'b1;
    end
  end

  // best candidate of the round
  logic best_enable;
  logic best_clk;

  assign best_enable = (state == SEL_TAKE) || !rst_n;

  bpc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_enable),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= 2'd0;
      best_next <= 5'd0;
      best_bytes <= 13'd0;
    end else begin
      best <= block;
      best_next <= index_b;
      best_bytes <= byte_count(rate_b);
    end
  end

  // segment total with the best candidate moved
  logic total_enable;
  logic total_clk;

  assign total_enable = ((state == SEL_CHECK) && best_valid) || !rst_n;

  bpc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_enable),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= 15'd0;
    end else begin
      total <= 15'(HEADER_BYTES) +
               ((best == 2'd0) ? {2'd0, best_bytes} : {2'd0, block_bytes[0]}) +
               ((best == 2'd1) ? {2'd0, best_bytes} : {2'd0, block_bytes[1]}) +
               ((best == 2'd2) ? {2'd0, best_bytes} : {2'd0, block_bytes[2]});
    end
  end

  // truncation points
  logic truncation_enable;
  logic truncation_clk;

  // The fit compare, 16 bits wide, makes this the deepest enable of the unit.
  assign truncation_enable = ((state == IDLE) && slot_done) || ((state == SEL_FIT) && total_fits) || !rst_n;

  bpc_clock_gate u_truncation_gate (
    .clk         (clk),
    .enable      (truncation_enable),
    .test_enable (scan_en),
    .gated_clk   (truncation_clk)
  );

  always_ff @(posedge truncation_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      block_bytes <= '0;
    end else if ((state == IDLE) && slot_done) begin
      position <= '0;
      block_bytes <= '0;
    end else if ((state == SEL_FIT) && total_fits) begin
      position[best] <= best_next;
      block_bytes[best] <= best_bytes;
    end
  end

  assign offer_taken = (state == OFFER) && seg_ready;

  // Descriptor
  assign seg_valid = (state == OFFER);

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      seg_first_plane[b] = plane[slot][b];
      seg_passes[b] = position[b];
      seg_bytes[b] = {2'd0, block_bytes[b]};
      seg_lane[b] = lane[slot][b];
      seg_bank[b] = stream_bank[slot][b];
    end
  end

  assign busy = (state != IDLE) || write_valid || (|done);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
                   write_valid && !write_last |-> (write_tag[1:0] != 2'd3) && (write_address[4:0] < 5'd30))
    else $error("pass record tag or pass number out of range");

  assert property (@(posedge clk) disable iff (!rst_n)
                   write_valid && write_last |-> (write_tag[1:0] != 2'd3) && !done[write_tag[2]][write_tag[1:0]])
    else $error("block record for a block already done");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == HULL_TEST) |-> !reduction_ba[33] && !reduction_jb[33] && (rate_b >= rate_a) && (rate_j >= rate_b))
    else $error("hull segment with falling rate or reduction");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == SEL_SEG) |-> !reduction_ba[33] && (rate_b >= rate_a))
    else $error("selection segment with falling rate or reduction");

  assert property (@(posedge clk) disable iff (!rst_n)
                   seg_valid && !seg_ready |=> seg_valid && $stable(seg_passes) && $stable(seg_bytes))
    else $error("descriptor changed while offered");

endmodule
