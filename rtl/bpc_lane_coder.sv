// Lane sorting and refinement passes
module bpc_lane_coder #(
  parameter int LANE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            start,
  input  logic                            block_bank,
  input  logic                            block_stream_bank,
  input  logic [3:0]                      block_planes,
  input  logic [15:0]                     block_budget,
  input  logic [2:0]                      block_tag,
  input  logic [bpc_pkg::NODES-1:0][3:0]  codes,
  output logic                            done,
  output logic                            busy,
  output logic                            coef_rd_en,
  output logic [8:0]                      coef_rd_addr,
  input  logic [31:0]                     coef_rd_data,
  output logic                            list_wr_en,
  output logic [8:0]                      list_wr_addr,
  output logic [31:0]                     list_wr_data,
  output logic [31:0]                     list_wr_mask,
  output logic                            list_rd_en,
  output logic [8:0]                      list_rd_addr,
  input  logic [31:0]                     list_rd_data,
  output logic                            pack_clear,
  output logic [1:0]                      pack_count,
  output logic [1:0]                      pack_bits,
  output logic                            pack_flush,
  input  logic                            pack_hold,
  input  logic                            pack_idle,
  input  logic [14:0]                     bit_count,
  output logic                            rec_push,
  output logic                            rec_push_last,
  output logic [2:0]                      rec_push_tag,
  output logic [4:0]                      rec_push_pass,
  output logic [47:0]                     rec_push_data,
  input  logic                            rec_full
);

  localparam logic [1:0] LEVEL_ROOT = 2'd0;
  localparam logic [1:0] LEVEL_1 = 2'd1;
  localparam logic [1:0] LEVEL_2 = 2'd2;
  localparam logic [1:0] LEVEL_COEF = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    SETUP,
    RUN,
    DRAIN,
    RECORD,
    FLUSH,
    FINISH
  } state_t;

  state_t      state;

  // block parameters
  logic        bank;
  logic        stream_bank;
  logic [3:0]  planes;
  logic [15:0] budget;
  logic [2:0]  tag;
  logic [3:0]  first_plane;
  logic [3:0]  last_plane;
  logic [3:0]  shift;
  logic [3:0]  plane;
  logic        sorting;
  logic [4:0]  passes_done;

  // list state
  logic [8:0]  list_head;
  logic [8:0]  list_tail;
  logic [9:0]  sig_count;
  logic [9:0]  refine_count;

  // pass constants
  logic        sig_root;
  logic [7:0]  sig_level1;
  logic [63:0] sig_level2;
  logic [14:0] sig_mask;
  logic [14:0] bit_mask;
  logic [14:0] low_mask;
  logic [17:0] three_plane;
  logic [17:0] five_plane;

  // child stack, one frame of remaining octants per level
  logic        root_pending;
  logic        frame1_valid;
  logic [2:0]  frame1_octant;
  logic        frame2_valid;
  logic [2:0]  frame2_parent;
  logic [2:0]  frame2_octant;
  logic        frame3_valid;
  logic [5:0]  frame3_parent;
  logic [2:0]  frame3_octant;

  // reader
  logic        reader_load;
  logic        reader_region;
  logic [8:0]  reader_start;
  logic [9:0]  reader_count;
  logic        head_valid;
  logic [10:0] head_entry;
  logic        reader_idle;
  logic [8:0]  reader_next;

  // selecting stage
  logic        running;
  logic        stack_busy;
  logic        select;
  logic        take;
  logic [1:0]  select_level;
  logic [8:0]  select_payload;
  logic        select_sig;

  // pipeline stages 2 to 6
  logic        s2_valid;
  logic [1:0]  s2_level;
  logic [8:0]  s2_payload;
  logic        s2_sig;
  logic        s3_valid;
  logic [1:0]  s3_level;
  logic [8:0]  s3_payload;
  logic        s3_sig;
  logic        s4_valid;
  logic [1:0]  s4_level;
  logic [8:0]  s4_payload;
  logic        s4_sig;
  logic        s5_valid;
  logic [1:0]  s5_level;
  logic [8:0]  s5_payload;
  logic        s5_sig;
  logic [15:0] s5_coef;
  logic        coef_word_valid;
  logic [7:0]  coef_word;
  logic        coef_held;
  logic        s6_valid;
  logic [1:0]  s6_count;
  logic [1:0]  s6_bits;
  logic        s6_write;
  logic        s6_write_sig;
  logic [15:0] s6_entry;
  logic        s6_reduce;
  logic        s6_reduce_bit;
  logic [14:0] s6_reduce_value;

  logic [14:0] magnitude;
  logic        coef_sig;
  logic        refine_bit;
  logic        pipe_busy;

  // reduction
  logic        reduce_busy;
  logic [41:0] cumulative;
  logic [32:0] scaled;

  // block limits from the root code
  logic [3:0]  root_code;
  logic [3:0]  top_plane;
  logic [4:0]  low_plane;
  logic [13:0] block_cycles;

  assign root_code = codes[0];
  assign top_plane = root_code - 4'd1;
  assign low_plane = {1'b0, top_plane} + 5'd1 - {1'b0, planes};

  // block control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
          end
        end
        INIT: begin
          state <= (root_code == '0) ? FINISH : SETUP;
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (!stack_busy && reader_idle) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipe_busy && !reduce_busy) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          if (!rec_full) begin
            if (!sorting && plane == last_plane) begin
              state <= FLUSH;
            end else begin
              state <= SETUP;
            end
          end
        end
        FLUSH: begin
          if (pack_idle) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!rec_full) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Plane, pass and list head, set at the block start and between passes.
  // Each gate of registers with a reset also runs in reset, because a
  // simulator that starts with the reset already low sees no reset edge.
  logic pass_enable;
  logic pass_clk;

  assign pass_enable = (state == INIT) || (state == SETUP && sorting) || (state == RECORD && !rec_full)
                       || !rst_n;

  bpc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_done <= '0;
      sorting <= 1'b1;
      plane <= '0;
      first_plane <= '0;
      last_plane <= '0;
      shift <= '0;
      list_head <= '0;
      refine_count <= '0;
    end else begin
      case (state)
        INIT: begin
          passes_done <= '0;
          sorting <= 1'b1;
          list_head <= '0;
          refine_count <= '0;
          plane <= top_plane;
          first_plane <= (root_code == '0) ? 4'd15 : top_plane;
          last_plane <= low_plane[4] ? 4'd0 : low_plane[3:0];
          shift <= (top_plane > 4'd9) ? 4'({top_plane, 1'b0} - 5'd18) : 4'd0;
        end
        SETUP: begin
          if (sorting) begin
            refine_count <= sig_count;
          end
        end
        RECORD: begin
          if (!rec_full) begin
            passes_done <= passes_done + 5'd1;
            if (sorting) begin
              list_head <= reader_next;
              sorting <= 1'b0;
            end else if (plane != last_plane) begin
              plane <= plane - 4'd1;
              sorting <= 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // block parameters
  logic block_clk;

  bpc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    bank <= block_bank;
    stream_bank <= block_stream_bank;
    planes <= block_planes;
    budget <= block_budget;
    tag <= block_tag;
  end

  // pass constants for the plane
  logic constants_enable;
  logic constants_clk;

  assign constants_enable = (state == SETUP);

  bpc_clock_gate u_constants_gate (
    .clk         (clk),
    .enable      (constants_enable),
    .test_enable (scan_en),
    .gated_clk   (constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    sig_root <= codes[0] > plane;
    for (int k = 0; k < 8; k++) begin
      sig_level1[k] <= codes[1+k] > plane;
    end
    for (int n = 0; n < 64; n++) begin
      sig_level2[n] <= codes[9+n] > plane;
    end
    sig_mask <= 15'h7fff << plane;
    bit_mask <= 15'h0001 << plane;
    low_mask <= ~(15'h7ffe << plane);
    three_plane <= 18'd3 << plane;
    five_plane <= 18'd5 << plane;
  end

  // list reader, the insignificant queue or the significant array
  assign reader_load = (state == SETUP);
  assign reader_region = !sorting;
  assign reader_start = sorting ? list_head : 9'd0;
  assign reader_count = sorting ? {1'b0, list_tail - list_head} : refine_count;

  bpc_lane_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (reader_load),
    .load_region  (reader_region),
    .load_start   (reader_start),
    .load_count   (reader_count),
    .list_wr_en   (list_wr_en),
    .list_wr_addr (list_wr_addr),
    .list_rd_en   (list_rd_en),
    .list_rd_addr (list_rd_addr),
    .list_rd_data (list_rd_data),
    .take         (take),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .idle         (reader_idle),
    .next_entry   (reader_next)
  );

  // select the stack top, else the next list entry
  assign running = (state == RUN);
  assign stack_busy = root_pending || frame1_valid || frame2_valid || frame3_valid;
  assign select = running && !pack_hold && (stack_busy || head_valid);
  assign take = running && !pack_hold && !stack_busy && head_valid;

  always_comb begin
    select_level = head_entry[10:9];
    select_payload = head_entry[8:0];
    if (frame3_valid) begin
      select_level = LEVEL_COEF;
      select_payload = {frame3_parent[5], frame3_parent[2], frame3_octant[2],
                        frame3_parent[4], frame3_parent[1], frame3_octant[1],
                        frame3_parent[3], frame3_parent[0], frame3_octant[0]};
    end else if (frame2_valid) begin
      select_level = LEVEL_2;
      select_payload = {3'd0, frame2_parent, frame2_octant};
    end else if (frame1_valid) begin
      select_level = LEVEL_1;
      select_payload = {6'd0, frame1_octant};
    end else if (root_pending) begin
      select_level = LEVEL_ROOT;
      select_payload = '0;
    end
  end

  // set significance from the node codes, no memory read
  always_comb begin
    case (select_level)
      LEVEL_ROOT: select_sig = sig_root;
      LEVEL_1: select_sig = sig_level1[select_payload[2:0]];
      LEVEL_2: select_sig = sig_level2[select_payload[5:0]];
      default: select_sig = 1'b0;
    endcase
  end

  // split a significant set into a new frame on top
  logic stack_enable;
  logic stack_clk;

  assign stack_enable = (state == INIT) || select || !rst_n;

  bpc_clock_gate u_stack_gate (
    .clk         (clk),
    .enable      (stack_enable),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_pending <= 1'b0;
      frame1_valid <= 1'b0;
      frame1_octant <= '0;
      frame2_valid <= 1'b0;
      frame2_parent <= '0;
      frame2_octant <= '0;
      frame3_valid <= 1'b0;
      frame3_parent <= '0;
      frame3_octant <= '0;
    end else if (state == INIT) begin
      root_pending <= 1'b1;
    end else if (select) begin
      if (frame3_valid) begin
        frame3_octant <= frame3_octant + 3'd1;
        frame3_valid <= (frame3_octant != 3'd7);
      end else if (frame2_valid) begin
        frame2_octant <= frame2_octant + 3'd1;
        frame2_valid <= (frame2_octant != 3'd7);
      end else if (frame1_valid) begin
        frame1_octant <= frame1_octant + 3'd1;
        frame1_valid <= (frame1_octant != 3'd7);
      end else if (root_pending) begin
        root_pending <= 1'b0;
      end
      if (select_sig) begin
        case (select_level)
          LEVEL_ROOT: begin
            frame1_valid <= 1'b1;
            frame1_octant <= '0;
          end
          LEVEL_1: begin
            frame2_valid <= 1'b1;
            frame2_parent <= select_payload[2:0];
            frame2_octant <= '0;
          end
          LEVEL_2: begin
            frame3_valid <= 1'b1;
            frame3_parent <= select_payload[5:0];
            frame3_octant <= '0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // stages 2 to 4: coefficient read through the macro and capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s2_valid <= select;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // Each stage loads its fields only with an entry, since every reader
  // qualifies them with the stage's valid flag.
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;

  bpc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  bpc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  bpc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  bpc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_level <= select_level;
    s2_payload <= select_payload;
    s2_sig <= select_sig;
  end

  always_ff @(posedge s3_clk) begin
    s3_level <= s2_level;
    s3_payload <= s2_payload;
    s3_sig <= s2_sig;
    if (s2_level == LEVEL_COEF) begin
      coef_word <= s2_payload[8:1];
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_level <= s3_level;
    s4_payload <= s3_payload;
    s4_sig <= s3_sig;
  end

  always_ff @(posedge s5_clk) begin
    s5_level <= s4_level;
    s5_payload <= s4_payload;
    s5_sig <= s4_sig;
    s5_coef <= s4_payload[0] ? coef_rd_data[31:16] : coef_rd_data[15:0];
  end

  // Skip the read of the word that the capture register already holds.
  // Octants 2k and 2k+1 share a word, and the bank is never written while
  // it is coded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_word_valid <= 1'b0;
    end else if (state == INIT) begin
      coef_word_valid <= 1'b0;
    end else if (s2_valid && s2_level == LEVEL_COEF) begin
      coef_word_valid <= 1'b1;
    end
  end

  assign coef_held = coef_word_valid && (coef_word == s2_payload[8:1]);
  assign coef_rd_en = s2_valid && (s2_level == LEVEL_COEF) && !coef_held;
  assign coef_rd_addr = {bank, s2_payload[8:1]};

  // stage 5: test the coefficient
  assign magnitude = s5_coef[14:0];
  assign coef_sig = |(magnitude & sig_mask);
  assign refine_bit = |(magnitude & bit_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_write <= 1'b0;
      s6_reduce <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_write <= 1'b0;
      s6_reduce <= 1'b0;
      if (s5_valid) begin
        if (s5_level != LEVEL_COEF) begin
          s6_write <= !s5_sig;
        end else if (sorting) begin
          s6_write <= 1'b1;
          s6_reduce <= coef_sig;
        end else begin
          s6_reduce <= 1'b1;
        end
      end
    end
  end

  logic s6_clk;

  bpc_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_entry <= {5'd0, s5_level, s5_payload};
    s6_write_sig <= (s5_level == LEVEL_COEF) && coef_sig;
    s6_reduce_bit <= refine_bit;
    if (s5_level != LEVEL_COEF) begin
      s6_count <= 2'd1;
      s6_bits <= {s5_sig, 1'b0};
      s6_reduce_value <= magnitude;
    end else if (sorting) begin
      s6_count <= coef_sig ? 2'd2 : 2'd1;
      s6_bits <= {coef_sig, s5_coef[15]};
      s6_reduce_value <= magnitude;
    end else begin
      s6_count <= 2'd1;
      s6_bits <= {refine_bit, 1'b0};
      s6_reduce_value <= magnitude & low_mask;
    end
  end

  assign pipe_busy = s2_valid || s3_valid || s4_valid || s5_valid || s6_valid;

  // stage 6: append to a list, emit bits
  assign list_wr_en = s6_write;
  assign list_wr_addr = s6_write_sig ? {1'b1, sig_count[8:1]} : {1'b0, list_tail[8:1]};
  assign list_wr_data = {s6_entry, s6_entry};
  assign list_wr_mask = (s6_write_sig ? sig_count[0] : list_tail[0]) ? 32'hffff_0000 : 32'h0000_ffff;

  logic list_enable;
  logic list_clk;

  assign list_enable = (state == INIT) || s6_write || !rst_n;

  bpc_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_tail <= '0;
      sig_count <= '0;
    end else if (state == INIT) begin
      list_tail <= '0;
      sig_count <= '0;
    end else if (s6_write) begin
      if (s6_write_sig) begin
        sig_count <= sig_count + 10'd1;
      end else begin
        list_tail <= list_tail + 9'd1;
      end
    end
  end

  assign pack_count = s6_valid ? s6_count : 2'd0;
  assign pack_bits = s6_bits;
  assign pack_clear = (state == INIT);
  assign pack_flush = (state == FLUSH);

  bpc_lane_reduce u_reduce (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (state == INIT),
    .plane       (plane),
    .three_plane (three_plane),
    .five_plane  (five_plane),
    .in_valid    (s6_reduce),
    .in_sorting  (sorting),
    .in_bit      (s6_reduce_bit),
    .in_value    (s6_reduce_value),
    .cumulative  (cumulative),
    .busy        (reduce_busy)
  );

  // records
  assign scaled = 33'(cumulative >> shift);
  assign rec_push = ((state == RECORD) || (state == FINISH)) && !rec_full;
  assign rec_push_last = (state == FINISH);
  assign rec_push_tag = tag;
  assign rec_push_pass = (state == FINISH) ? 5'd0 : passes_done + 5'd1;

  always_comb begin
    rec_push_data = {bit_count, scaled[32:0]};
    if (state == FINISH) begin
      rec_push_data = '0;
      rec_push_data[43:40] = first_plane;
      rec_push_data[39:35] = passes_done;
      rec_push_data[34] = stream_bank;
      rec_push_data[33:32] = 2'(LANE);
      rec_push_data[15:0] = budget;
    end
  end

  assign busy = (state != IDLE);

  // block time bound
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
    end else if (start && state == IDLE) begin
      block_cycles <= '0;
    end else if (state != IDLE && block_cycles != '1) begin
      block_cycles <= block_cycles + 14'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   rec_push && rec_push_last |-> 32'(block_cycles) < bpc_pkg::BLOCK_CYCLES_MAX)
    else $error("block took more than the cycle bound");

endmodule
