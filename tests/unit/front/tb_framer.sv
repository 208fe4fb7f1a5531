// Framer cycle testbench
`timescale 1ns/1ps

module tb_framer;

  localparam real CLK_HALF = 4.25;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_BLOCK = 4'd2;
  localparam logic [3:0] TYPE_CLEAR = 4'd4;
  localparam int WAIT_LIMIT = 4000;

  typedef enum int {
    MODEL_HEADER,
    MODEL_BUDGET,
    MODEL_COEF,
    MODEL_DRAIN,
    MODEL_NODES,
    MODEL_LOADED,
    MODEL_DISCARD
  } model_state_t;

  // clock and reset
  logic clk;
  logic rst_n;
  logic scan_en;

  // framer ports
  logic [15:0] word_data;
  logic        word_valid;
  logic        word_ready;
  logic        fr_valid;
  logic        fr_ready;
  logic [1:0]  fr_kind;
  logic [7:0]  fr_addr;
  logic [31:0] fr_data;
  logic        error_flag;
  logic        busy;

  // stimulus state
  logic [15:0] words [$];
  bit          paused;
  bit          drop_word;
  bit          ready_seen;
  bit          hold_output;
  bit          ready_pulse;
  int          gap_percent;
  int          ready_percent;
  bit          checking;
  int          cycle;
  int          errors;
  int          errors_shown;
  int          phases_passed;
  int          phases_failed;

  // reference model of the framer
  model_state_t model_state;
  logic        model_error;
  logic [3:0]  model_config_planes;
  logic [3:0]  model_pending_planes;
  logic [15:0] model_pending_budget;
  logic [3:0]  model_segment_planes;
  logic [15:0] model_segment_budget;
  int          model_block_count;
  int          model_coef_index;
  int          model_drain_wait;
  int          model_node_word;
  logic [15:0] model_even;
  bit          model_pair_due;
  logic [7:0]  model_pair_addr;
  logic [31:0] model_pair;
  logic [14:0] model_bits [80];
  logic        model_fr_valid;
  logic [1:0]  model_fr_kind;
  logic [7:0]  model_fr_addr;
  logic [31:0] model_fr_data;
  bit          model_after_reset;

  // framer values at the previous check, for the clear check
  logic [3:0]  last_pending_planes;
  logic [15:0] last_pending_budget;
  logic [3:0]  last_segment_planes;
  logic [15:0] last_segment_budget;
  logic [1:0]  last_block_count;
  bit          clear_check;
  logic        clear_busy;

  // type-4 words seen, by the reference state
  int seen_header_flag_set;
  int seen_header_flag_clear;
  int seen_header_busy;
  int seen_header_in_segment;
  int seen_header_pending;
  int seen_header_after_reset;
  int seen_budget_taken;
  int seen_budget_dropped;
  int seen_coef;
  int seen_coef_flag_set;
  int seen_coef_waiting;
  int seen_drain;
  int seen_nodes;
  int seen_loaded;
  int seen_discard;
  int seen_in_reset;

  bpc_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .fr_valid   (fr_valid),
    .fr_ready   (fr_ready),
    .fr_kind    (fr_kind),
    .fr_addr    (fr_addr),
    .fr_data    (fr_data),
    .error_flag (error_flag),
    .busy       (busy)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = !clk;
    end
  end

  // report a mismatch
  task automatic fail(string text);
    errors++;
    errors_shown++;
    if (errors_shown <= 10) begin
      $display("%t ns: cycle %0d: ERROR %s", $realtime, cycle, text);
    end
  endtask

  // coefficient in sign and magnitude, -32768 saturated
  function automatic logic [15:0] sign_magnitude(logic [15:0] coef);
    logic [15:0] negated;
    if (coef == 16'h8000) begin
      return 16'hFFFF;
    end
    if (coef[15]) begin
      negated = -coef;
      return {1'b1, negated[14:0]};
    end
    return coef;
  endfunction

  function automatic logic [3:0] code_of(logic [14:0] bits);
    logic [3:0] code;
    code = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (bits[bit_index]) begin
        code = 4'(bit_index + 1);
      end
    end
    return code;
  endfunction

  // Node 0 is the block, 1 to 8 its octants and 9 to 72 their octants, each
  // numbered band, row, column from the high bit.
  task automatic model_accumulate(int index, logic [14:0] magnitude);
    int band;
    int row;
    int column;
    int octant;
    int quarter;
    band = index / 64;
    row = (index / 8) % 8;
    column = index % 8;
    octant = (band / 4) * 4 + (row / 4) * 2 + column / 4;
    quarter = ((band / 2) % 2) * 4 + ((row / 2) % 2) * 2 + (column / 2) % 2;
    model_bits[0] = model_bits[0] | magnitude;
    model_bits[1 + octant] = model_bits[1 + octant] | magnitude;
    model_bits[9 + 8 * octant + quarter] = model_bits[9 + 8 * octant + quarter] | magnitude;
  endtask

  function automatic logic [31:0] node_word_data(int word);
    logic [31:0] data;
    int node;
    data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      node = 8 * word + slot;
      if (node < 73) begin
        data[4 * slot +: 4] = code_of(model_bits[node]);
      end
    end
    return data;
  endfunction

  function automatic logic model_ready();
    case (model_state)
      MODEL_HEADER, MODEL_BUDGET, MODEL_DISCARD: return 1'b1;
      MODEL_COEF: return !model_fr_valid && !model_pair_due;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic model_busy();
    return model_fr_valid || model_state inside {MODEL_COEF, MODEL_DRAIN, MODEL_NODES, MODEL_LOADED};
  endfunction

  task automatic model_reset();
    model_state = MODEL_HEADER;
    model_error = 1'b0;
    model_config_planes = '0;
    model_pending_planes = bpc_pkg::PLANES_RESET;
    model_pending_budget = bpc_pkg::BUDGET_RESET;
    model_segment_planes = bpc_pkg::PLANES_RESET;
    model_segment_budget = bpc_pkg::BUDGET_RESET;
    model_block_count = 0;
    model_coef_index = 0;
    model_drain_wait = 0;
    model_node_word = 0;
    model_pair_due = 1'b0;
    model_fr_valid = 1'b0;
    model_after_reset = 1'b1;
    for (int node = 0; node < 80; node++) begin
      model_bits[node] = '0;
    end
  endtask

  // count each type-4 word by what the framer must make of it
  task automatic note_type4(logic take);
    case (model_state)
      MODEL_HEADER: begin
        if (take) begin
          if (model_error) begin
            seen_header_flag_set++;
          end else begin
            seen_header_flag_clear++;
          end
          if (model_fr_valid) begin
            seen_header_busy++;
          end
          if (model_block_count != 0) begin
            seen_header_in_segment++;
          end
          if (model_pending_planes != model_segment_planes || model_pending_budget != model_segment_budget) begin
            seen_header_pending++;
          end
          if (model_after_reset) begin
            seen_header_after_reset++;
          end
        end
      end
      MODEL_BUDGET: begin
        if (take && model_config_planes != 4'd0) begin
          seen_budget_taken++;
        end
        if (take && model_config_planes == 4'd0) begin
          seen_budget_dropped++;
        end
      end
      MODEL_COEF: begin
        if (take) begin
          seen_coef++;
        end
        if (take && model_error) begin
          seen_coef_flag_set++;
        end
        if (!take) begin
          seen_coef_waiting++;
        end
      end
      MODEL_DRAIN: seen_drain++;
      MODEL_NODES: seen_nodes++;
      MODEL_LOADED: seen_loaded++;
      default: begin
        if (take) begin
          seen_discard++;
        end
      end
    endcase
  endtask

  // advance the reference by one clock edge
  task automatic model_step();
    logic       take;
    logic       advance;
    logic [3:0] packet_type;
    logic [15:0] coef;

    take = word_valid && model_ready();
    advance = !model_fr_valid || fr_ready;
    packet_type = word_data[15:12];
    if (word_valid && packet_type == TYPE_CLEAR) begin
      note_type4(take);
    end

    // start the clear check of a header clear
    clear_check = 1'b0;
    if (take && model_state == MODEL_HEADER && packet_type == TYPE_CLEAR) begin
      clear_check = 1'b1;
      clear_busy = model_fr_valid && !fr_ready;
    end

    // output register
    if (model_pair_due) begin
      model_fr_valid = 1'b1;
      model_fr_kind = bpc_pkg::KIND_COEF;
      model_fr_addr = model_pair_addr;
      model_fr_data = model_pair;
    end else if (model_state == MODEL_NODES && advance) begin
      model_fr_valid = 1'b1;
      model_fr_kind = bpc_pkg::KIND_NODE;
      model_fr_addr = 8'(model_node_word);
      model_fr_data = node_word_data(model_node_word);
    end else if (model_state == MODEL_LOADED && advance) begin
      model_fr_valid = 1'b1;
      model_fr_kind = bpc_pkg::KIND_LOADED;
      model_fr_addr = '0;
      model_fr_data = {12'd0, model_segment_planes, model_segment_budget};
    end else if (fr_ready) begin
      model_fr_valid = 1'b0;
    end
    model_pair_due = 1'b0;

    // packet sequence
    case (model_state)
      MODEL_HEADER: begin
        if (take) begin
          if (packet_type == TYPE_CONFIG) begin
            model_config_planes = word_data[3:0];
            model_state = MODEL_BUDGET;
          end else if (packet_type == TYPE_BLOCK) begin
            if (model_block_count == 0) begin
              model_segment_planes = model_pending_planes;
              model_segment_budget = model_pending_budget;
            end
            model_block_count = (model_block_count + 1) % 3;
            model_state = MODEL_COEF;
          end else if (packet_type == TYPE_CLEAR) begin
            model_error = 1'b0;
          end else begin
            model_error = 1'b1;
            model_state = MODEL_DISCARD;
          end
        end
      end
      MODEL_BUDGET: begin
        if (take) begin
          if (model_config_planes == 4'd0 || word_data < 16'(bpc_pkg::HEADER_BYTES)) begin
            model_error = 1'b1;
          end else begin
            model_pending_planes = model_config_planes;
            model_pending_budget = word_data;
          end
          model_state = MODEL_HEADER;
        end
      end
      MODEL_COEF: begin
        if (take) begin
          coef = sign_magnitude(word_data);
          model_accumulate(model_coef_index, coef[14:0]);
          if (model_coef_index % 2 == 0) begin
            model_even = coef;
          end else begin
            model_pair = {coef, model_even};
            model_pair_addr = 8'(model_coef_index / 2);
            model_pair_due = 1'b1;
          end
          if (model_coef_index == 511) begin
            model_coef_index = 0;
            model_drain_wait = 2;
            model_state = MODEL_DRAIN;
          end else begin
            model_coef_index++;
          end
        end
      end
      MODEL_DRAIN: begin
        if (model_drain_wait == 0) begin
          model_state = MODEL_NODES;
        end else begin
          model_drain_wait--;
        end
      end
      MODEL_NODES: begin
        if (advance) begin
          if (model_node_word == bpc_pkg::NODE_WORDS - 1) begin
            model_node_word = 0;
            model_state = MODEL_LOADED;
          end else begin
            model_node_word++;
          end
        end
      end
      MODEL_LOADED: begin
        if (advance) begin
          for (int node = 0; node < 80; node++) begin
            model_bits[node] = '0;
          end
          model_state = MODEL_HEADER;
        end
      end
      default: begin
      end
    endcase
    model_after_reset = 1'b0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_reset();
      clear_check = 1'b0;
      checking = 1'b1;
      if (word_valid && word_data[15:12] == TYPE_CLEAR) begin
        seen_in_reset++;
      end
    end else begin
      model_step();
    end
  end

  // compare one output with the reference
  task automatic compare(string name, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s %0h, want %0h", name, got, want));
    end
  endtask

  // check every output in the middle of each cycle
  always @(negedge clk) begin
    ready_seen = word_ready;
    if (checking) begin
      cycle++;
      compare("word_ready", 32'(word_ready), 32'(model_ready()));
      compare("error_flag", 32'(error_flag), 32'(model_error));
      compare("busy", 32'(busy), 32'(model_busy()));
      compare("fr_valid", 32'(fr_valid), 32'(model_fr_valid));
      if (model_fr_valid && fr_valid) begin
        compare("fr_kind", 32'(fr_kind), 32'(model_fr_kind));
        compare("fr_addr", 32'(fr_addr), 32'(model_fr_addr));
        compare("fr_data", fr_data, model_fr_data);
      end
      compare("pending planes", 32'(u_framer.pending_planes), 32'(model_pending_planes));
      compare("pending budget", 32'(u_framer.pending_budget), 32'(model_pending_budget));
      compare("segment planes", 32'(u_framer.segment_planes), 32'(model_segment_planes));
      compare("segment budget", 32'(u_framer.segment_budget), 32'(model_segment_budget));
      compare("block in segment", 32'(u_framer.block_in_segment), 32'(model_block_count));

      // A header clear must leave everything but the flag as it was. Busy
      // can only fall here, by the output word leaving.
      if (clear_check) begin
        if (error_flag !== 1'b0) begin
          fail("error_flag still set after a clear");
        end
        if (busy !== clear_busy) begin
          fail($sformatf("busy %0b after a clear, want %0b", busy, clear_busy));
        end
        if (u_framer.pending_planes !== last_pending_planes || u_framer.pending_budget !== last_pending_budget) begin
          fail("pending configuration changed by a clear");
        end
        if (u_framer.segment_planes !== last_segment_planes || u_framer.segment_budget !== last_segment_budget) begin
          fail("segment configuration changed by a clear");
        end
        if (u_framer.block_in_segment !== last_block_count) begin
          fail("block count changed by a clear");
        end
        clear_check = 1'b0;
      end
    end
    last_pending_planes = u_framer.pending_planes;
    last_pending_budget = u_framer.pending_budget;
    last_segment_planes = u_framer.segment_planes;
    last_segment_budget = u_framer.segment_budget;
    last_block_count = u_framer.block_in_segment;
  end

  // present queued words, each held until the framer takes it
  initial begin
    logic taken;
    word_valid = 1'b0;
    word_data = '0;
    forever begin
      @(posedge clk);
      taken = word_valid && ready_seen && rst_n;
      #1;
      if (word_valid && !taken && !drop_word) begin
        word_valid = 1'b1;
      end else if (!paused && words.size() > 0 && $urandom_range(99) >= gap_percent) begin
        word_valid = 1'b1;
        word_data = words.pop_front();
      end else begin
        word_valid = 1'b0;
        word_data = 16'($urandom);
      end
      drop_word = 1'b0;
    end
  end

  // accept output words at random, or hold them for one step at a time
  initial begin
    fr_ready = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      if (ready_pulse) begin
        fr_ready = 1'b1;
        ready_pulse = 1'b0;
      end else if (hold_output) begin
        fr_ready = 1'b0;
      end else begin
        fr_ready = $urandom_range(99) < ready_percent;
      end
    end
  end

  // packets
  task automatic send_config(logic [3:0] planes, logic [15:0] budget);
    words.push_back({TYPE_CONFIG, 8'($urandom), planes});
    words.push_back(budget);
  endtask

  task automatic send_clear();
    words.push_back({TYPE_CLEAR, 12'($urandom)});
  endtask

  task automatic send_bad_header();
    logic [3:0] packet_type;
    do begin
      packet_type = 4'($urandom);
    end while (packet_type inside {TYPE_CONFIG, TYPE_BLOCK, TYPE_CLEAR});
    words.push_back({packet_type, 12'($urandom)});
  endtask

  // Style 0 is sparse and below 0x4000 in magnitude, so it never holds a
  // type-4 value. Style 1 puts type-4 values at both ends and at random.
  function automatic logic [15:0] block_coef(int style, int index);
    logic [15:0] value;
    case (style)
      0: begin
        if (index == 100) begin
          return 16'h8000;
        end
        if ($urandom_range(7) != 0) begin
          return 16'd0;
        end
        value = 16'($urandom_range((1 << $urandom_range(14, 1)) - 1));
        return ($urandom_range(1) == 1) ? -value : value;
      end
      1: begin
        if (index inside {0, 1, 2, 255, 510, 511} || $urandom_range(2) == 0) begin
          return {TYPE_CLEAR, 12'($urandom)};
        end
        return 16'($urandom_range(200));
      end
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic send_block(int style);
    words.push_back({TYPE_BLOCK, 12'($urandom)});
    for (int index = 0; index < 512; index++) begin
      words.push_back(block_coef(style, index));
    end
  endtask

  task automatic send_noise(int count, bit with_clears);
    logic [15:0] value;
    for (int index = 0; index < count; index++) begin
      value = 16'($urandom);
      if (with_clears && $urandom_range(3) == 0) begin
        value[15:12] = TYPE_CLEAR;
      end else if (!with_clears && value[15:12] == TYPE_CLEAR) begin
        value[15:12] = 4'd9;
      end
      words.push_back(value);
    end
  endtask

  // wait until every queued word is taken
  task automatic wait_sent();
    int waited;
    waited = 0;
    while ((words.size() > 0 || word_valid) && waited < WAIT_LIMIT * 20) begin
      @(negedge clk);
      waited++;
    end
    if (words.size() > 0 || word_valid) begin
      fail($sformatf("timeout: %0d words not taken", words.size() + int'(word_valid)));
      words.delete();
      drop_word = 1'b1;
      @(negedge clk);
      @(negedge clk);
    end
  endtask

  // wait for an output word of one kind and address
  task automatic wait_output(logic [1:0] kind, int addr);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(fr_valid && fr_kind == kind && fr_addr == 8'(addr)) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("timeout: no output word of kind %0d at %0d", kind, addr));
    end
  endtask

  // let exactly one held output word go
  task automatic step_output();
    ready_pulse = 1'b1;
    wait (!ready_pulse);
    @(negedge clk);
    @(negedge clk);
  endtask

  // hold output words, once the hold is in force
  task automatic hold_outputs();
    hold_output = 1'b1;
    @(negedge clk);
    @(negedge clk);
  endtask

  // step held output words until one of this kind and address is shown
  task automatic step_to_output(logic [1:0] kind, int addr);
    int steps;
    steps = 0;
    while (!(fr_valid && fr_kind == kind && fr_addr == 8'(addr)) && steps < 600) begin
      step_output();
      steps++;
    end
    if (steps >= 600) begin
      fail($sformatf("timeout: no held output word of kind %0d at %0d", kind, addr));
    end
  endtask

  task automatic wait_quiet();
    wait_sent();
    hold_output = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  // reset with the reset released just after a clock edge, as the synchronizer does
  task automatic pulse_reset(int cycles);
    @(posedge clk);
    #(1.0 + real'($urandom_range(500)) / 100.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  // start a phase from reset with nothing queued
  task automatic reset_framer();
    errors_shown = 0;
    paused = 1'b1;
    words.delete();
    drop_word = 1'b1;
    hold_output = 1'b0;
    pulse_reset(3);
    paused = 1'b0;
  endtask

  // Present one word from the next edge and reset before the framer can
  // take it. The word stays presented through the reset.
  task automatic reset_while_presenting(logic [15:0] value, int cycles);
    int saved_gap;
    paused = 1'b1;
    while (word_valid) begin
      @(negedge clk);
    end
    words.delete();
    words.push_back(value);
    saved_gap = gap_percent;
    gap_percent = 0;
    @(negedge clk);
    paused = 1'b0;
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    gap_percent = saved_gap;
    repeat (cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  // Stop checking until the next reset, because a framer that has gone
  // astray would carry its errors into the next phase.
  task automatic finish_phase(string name, int errors_before);
    checking = 1'b0;
    if (errors == errors_before) begin
      phases_passed++;
      $display("%t ns: framer: phase %s passed", $realtime, name);
    end else begin
      phases_failed++;
      $display("%t ns: framer: phase %s FAILED with %0d errors", $realtime, name, errors - errors_before);
    end
    $fflush;
  endtask

  // configurations, blocks and a framing error, with no type-4 header
  task automatic phase_plain();
    int errors_before;
    errors_before = errors;
    reset_framer();
    gap_percent = 20;
    ready_percent = 70;
    send_block(0);
    send_config(4'd7, 16'd1000);
    send_block(2);
    send_block(0);
    send_block(0);
    send_config(4'd0, 16'd500);
    send_config(4'd5, 16'd11);
    send_config(4'd15, 16'd12);
    send_block(0);
    send_bad_header();
    send_noise(300, 1'b0);
    wait_quiet();
    finish_phase("cycle_plain", errors_before);
  endtask

  // clears as headers, with the flag set and clear
  task automatic phase_header();
    int errors_before;
    errors_before = errors;
    reset_framer();
    gap_percent = 15;
    ready_percent = 60;

    // clear first, then between the blocks of a segment
    send_clear();
    send_block(0);
    send_config(4'd6, 16'd2000);
    send_clear();
    send_block(0);

    // clear after a dropped configuration
    send_config(4'd0, 16'd100);
    send_clear();
    send_block(0);

    // two clears after another dropped one, pending configuration waiting
    send_config(4'd9, 16'd300);
    send_config(4'd4, 16'd5);
    send_clear();
    send_clear();
    send_block(0);
    wait_sent();

    // clear taken while the loaded word waits at the output
    send_config(4'd0, 16'd40);
    send_block(0);
    wait_sent();
    hold_outputs();
    step_to_output(bpc_pkg::KIND_NODE, 9);
    step_output();
    send_clear();
    repeat (6) @(negedge clk);
    hold_output = 1'b0;
    send_block(0);
    wait_quiet();
    finish_phase("cycle_header", errors_before);
  endtask

  // type-4 values as budgets and coefficients
  task automatic phase_data();
    int errors_before;
    errors_before = errors;
    reset_framer();
    gap_percent = 10;
    ready_percent = 50;
    send_config(4'd7, 16'h4A5C);
    send_block(1);
    send_config(4'd0, 16'h4010);
    send_config(4'd3, 16'h4FFF);
    send_block(1);
    send_block(1);
    send_block(0);
    send_config(4'd11, 16'h4000);
    send_block(1);
    wait_quiet();
    finish_phase("cycle_data", errors_before);
  endtask

  // clears that wait while the framer drains, sends node words and the loaded word
  task automatic phase_waits();
    int errors_before;
    errors_before = errors;
    reset_framer();
    gap_percent = 0;
    ready_percent = 80;

    // presented from the first drain cycle
    send_config(4'd0, 16'd900);
    send_block(0);
    send_clear();
    send_block(0);
    wait_sent();

    // presented among the node words
    send_config(4'd5, 16'd3);
    send_block(0);
    wait_output(bpc_pkg::KIND_NODE, 2);
    send_clear();
    send_config(4'd8, 16'd2222);
    wait_sent();

    // presented while the last node word is held, framer in its loaded state
    send_config(4'd0, 16'd3000);
    send_block(0);
    wait_sent();
    hold_outputs();
    step_to_output(bpc_pkg::KIND_NODE, 1);
    send_clear();
    step_to_output(bpc_pkg::KIND_NODE, 9);
    repeat (5) @(negedge clk);
    step_output();
    repeat (3) @(negedge clk);
    hold_output = 1'b0;
    send_block(0);
    wait_quiet();
    finish_phase("cycle_waits", errors_before);
  endtask

  // clears presented through a reset and in the first cycle after it
  task automatic phase_reset();
    int errors_before;
    errors_before = errors;
    reset_framer();
    gap_percent = 10;
    ready_percent = 70;

    // flag set, reset while a clear is presented
    send_config(4'd0, 16'd100);
    wait_sent();
    reset_while_presenting({TYPE_CLEAR, 12'h5A5}, 3);
    send_block(0);
    send_config(4'd0, 16'd100);
    wait_sent();

    // reset while a clear waits among the node words
    send_block(0);
    wait_output(bpc_pkg::KIND_NODE, 3);
    reset_while_presenting({TYPE_CLEAR, 12'h0F0}, 2);
    send_block(0);
    wait_sent();

    // reset while a type-4 coefficient is presented, which is then a header
    send_config(4'd0, 16'd7);
    send_block(0);
    while (words.size() > 300) begin
      @(negedge clk);
    end
    reset_while_presenting({TYPE_CLEAR, 12'h123}, 4);
    send_block(1);
    wait_sent();

    // clear held through a long reset
    reset_while_presenting({TYPE_CLEAR, 12'hFFF}, 12);
    send_config(4'd2, 16'd50);
    send_block(0);
    wait_quiet();
    finish_phase("cycle_reset", errors_before);
  endtask

  // clears after a framing error are discarded
  task automatic phase_discard();
    int errors_before;
    errors_before = errors;
    reset_framer();
    gap_percent = 20;
    ready_percent = 60;
    send_block(0);
    send_config(4'd5, 16'd900);
    send_bad_header();
    send_clear();
    send_clear();
    send_block(1);
    send_noise(400, 1'b1);
    wait_quiet();
    if (error_flag !== 1'b1) begin
      fail("error_flag fell after a framing error");
    end

    // every other type, each followed by a clear
    for (int packet_type = 0; packet_type < 16; packet_type++) begin
      if (4'(packet_type) inside {TYPE_CONFIG, TYPE_BLOCK, TYPE_CLEAR}) begin
        continue;
      end
      pulse_reset(2);
      words.push_back({4'(packet_type), 12'($urandom)});
      send_clear();
      send_config(4'd3, 16'd500);
      wait_quiet();
      if (error_flag !== 1'b1) begin
        fail($sformatf("error_flag low after a type %0d header and a clear", packet_type));
      end
    end
    finish_phase("cycle_discard", errors_before);
  endtask

  // every packet at random, with resets between packets
  task automatic phase_random();
    int errors_before;
    int choice;
    errors_before = errors;
    reset_framer();
    for (int packet = 0; packet < 60; packet++) begin
      gap_percent = $urandom_range(40);
      ready_percent = $urandom_range(100, 30);
      choice = $urandom_range(99);
      if (choice < 25) begin
        send_block($urandom_range(2));
      end else if (choice < 40) begin
        send_config(4'($urandom_range(15, 1)), 16'($urandom_range(65535, 12)));
      end else if (choice < 50) begin
        send_config(4'($urandom_range(1) * $urandom_range(15)), 16'($urandom_range(11)));
      end else if (choice < 53) begin
        send_config(4'($urandom_range(15)), {TYPE_CLEAR, 12'($urandom)});
      end else if (choice < 85) begin
        send_clear();
      end else if (choice < 90) begin
        wait_sent();
        repeat ($urandom_range(40)) @(negedge clk);
        pulse_reset($urandom_range(4, 1));
      end else if (choice < 95) begin
        wait_sent();
        reset_while_presenting({TYPE_CLEAR, 12'($urandom)}, $urandom_range(4, 1));
      end else begin
        wait_sent();
      end
    end
    send_bad_header();
    send_noise(200, 1'b1);
    wait_quiet();
    finish_phase("cycle_random", errors_before);
  endtask

  // every case above must have been reached
  task automatic check_seen(string name, int count);
    $display("framer: %-40s %0d", name, count);
    if (count == 0) begin
      fail($sformatf("no type-4 word %s", name));
    end
  endtask

  task automatic phase_coverage();
    int errors_before;
    errors_before = errors;
    check_seen("header, flag set", seen_header_flag_set);
    check_seen("header, flag clear", seen_header_flag_clear);
    check_seen("header, output word waiting", seen_header_busy);
    check_seen("header, inside a segment", seen_header_in_segment);
    check_seen("header, configuration pending", seen_header_pending);
    check_seen("header, first cycle after reset", seen_header_after_reset);
    check_seen("budget, taken", seen_budget_taken);
    check_seen("budget, dropped", seen_budget_dropped);
    check_seen("coefficient", seen_coef);
    check_seen("coefficient, flag set", seen_coef_flag_set);
    check_seen("coefficient, held (cycles)", seen_coef_waiting);
    check_seen("waiting in drain (cycles)", seen_drain);
    check_seen("waiting for node words (cycles)", seen_nodes);
    check_seen("waiting for the loaded word (cycles)", seen_loaded);
    check_seen("discarded", seen_discard);
    check_seen("presented in reset (cycles)", seen_in_reset);
    finish_phase("cycle_coverage", errors_before);
  endtask

  // stop a run that hangs
  initial begin
    #(20.0e6);
    $display("framer: 0 passed, 1 failed");
    $fatal(1, "watchdog: simulation ran past 20 ms");
  end

  initial begin
    $timeformat(-9, 1, "", 12);

    // force the gated clocks on as in scan
    scan_en = $test$plusargs("scan_en") ? 1'b1 : 1'b0;

    // give the reset a falling edge
    rst_n = 1'b1;
    checking = 1'b0;
    paused = 1'b1;
    drop_word = 1'b0;
    hold_output = 1'b0;
    ready_pulse = 1'b0;
    gap_percent = 0;
    ready_percent = 100;
    #(1.0);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.5;
    rst_n = 1'b1;

    phase_plain();
    phase_header();
    phase_data();
    phase_waits();
    phase_reset();
    phase_discard();
    phase_random();
    phase_coverage();

    $display("framer: %0d cycles checked", cycle);
    $display("framer: %0d passed, %0d failed", phases_passed, phases_failed);
    if (phases_failed > 0) begin
      $fatal(1, "framer unit test failed");
    end
    $finish;
  end

endmodule
