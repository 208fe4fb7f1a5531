// Packet decode and node codes
module bpc_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] word_data,
  input  logic        word_valid,
  output logic        word_ready,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [1:0]  fr_kind,
  output logic [7:0]  fr_addr,
  output logic [31:0] fr_data,
  output logic        error_flag,
  output logic        busy
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_BLOCK = 4'd2;
  localparam logic [3:0] TYPE_CLEAR = 4'd4;
  localparam logic [15:0] BUDGET_MIN = 16'(bpc_pkg::HEADER_BYTES);
  localparam int CODE_BITS = 4;
  localparam int LEVEL2_NODES = 64;
  localparam int LEVEL1_NODES = 8;
  // Pad the node words to 16 so that every count selects a defined word.
  localparam int NODE_BITS = 16 * 8 * CODE_BITS;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_BUDGET,
    STATE_COEF,
    STATE_DRAIN,
    STATE_NODES,
    STATE_LOADED,
    STATE_DISCARD
  } state_t;

  state_t state;

  logic [3:0]  config_planes;
  logic [3:0]  pending_planes;
  logic [15:0] pending_budget;
  logic [3:0]  segment_planes;
  logic [15:0] segment_budget;
  logic [1:0]  block_in_segment;

  logic        word_take;
  logic [3:0]  header_type;
  logic        coef_take;
  logic        coef_open;
  logic [8:0]  coef_count;

  logic        stage1_valid;
  logic [8:0]  stage1_index;
  logic [15:0] stage1_coef;
  logic [15:0] even_coef;
  logic        stage2_valid;
  logic [5:0]  stage2_node;
  logic [CODE_BITS-1:0] stage2_code;

  logic [15:0] coef_sign_magnitude;
  logic [14:0] coef_negated;
  logic [CODE_BITS-1:0] magnitude_code;

  logic        fr_advance;
  logic        pair_load;
  logic        node_load;
  logic        loaded_load;
  logic [3:0]  node_word;
  logic        clear_pending;
  logic        config_accept;
  logic        block_header;

  logic        coef_enable;
  logic        coef_clk;
  logic        even_enable;
  logic        even_clk;
  logic        stage2_clk;
  logic        pending_enable;
  logic        pending_clk;
  logic        segment_enable;
  logic        segment_clk;
  logic        output_enable;
  logic        output_clk;

  logic        accumulate_enable;
  logic        accumulate_clk;
  logic [CODE_BITS-1:0] level2_code [LEVEL2_NODES];
  logic [CODE_BITS-1:0] level1_code [LEVEL1_NODES];
  logic [CODE_BITS-1:0] root_code;
  logic [NODE_BITS-1:0] node_codes;

  // input handshake
  assign word_take = word_valid && word_ready;
  assign header_type = word_data[15:12];

  // Take a coefficient only while no output word waits in stage 1 or at
  // the output, so an odd coefficient always finds the output register free.
  assign coef_open = !fr_valid && !(stage1_valid && stage1_index[0]);

  always_comb begin
    case (state)
      STATE_HEADER:  word_ready = 1'b1;
      STATE_BUDGET:  word_ready = 1'b1;
      STATE_DISCARD: word_ready = 1'b1;
      STATE_COEF:    word_ready = coef_open;
      default:       word_ready = 1'b0;
    endcase
  end

  assign coef_take = word_take && (state == STATE_COEF);

  // output register handshake
  assign fr_advance = !fr_valid || fr_ready;
  assign pair_load = stage1_valid && stage1_index[0];
  assign node_load = (state == STATE_NODES) && fr_advance;
  assign loaded_load = (state == STATE_LOADED) && fr_advance;

  // packet sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      error_flag <= 1'b0;
      config_planes <= '0;
      node_word <= '0;
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= 1'b0;
      case (state)
        STATE_HEADER: begin
          if (word_take) begin
            if (header_type == TYPE_CONFIG) begin
              config_planes <= word_data[3:0];
              state <= STATE_BUDGET;
            end else if (header_type == TYPE_BLOCK) begin
              state <= STATE_COEF;
            end else if (header_type == TYPE_CLEAR) begin
              error_flag <= 1'b0;
            end else begin
              error_flag <= 1'b1;
              state <= STATE_DISCARD;
            end
          end
        end
        STATE_BUDGET: begin
          if (word_take) begin
            if (config_planes == 4'd0 || word_data < BUDGET_MIN) begin
              error_flag <= 1'b1;
            end
            state <= STATE_HEADER;
          end
        end
        STATE_COEF: begin
          if (coef_take) begin
            if (coef_count == 9'd511) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (!stage1_valid && !stage2_valid) begin
            state <= STATE_NODES;
          end
        end
        STATE_NODES: begin
          if (node_load) begin
            node_word <= node_word + 4'd1;
            if (node_word == 4'(bpc_pkg::NODE_WORDS - 1)) begin
              node_word <= '0;
              state <= STATE_LOADED;
            end
          end
        end
        STATE_LOADED: begin
          if (loaded_load) begin
            clear_pending <= 1'b1;
            state <= STATE_HEADER;
          end
        end
        default: begin
          state <= STATE_DISCARD;
        end
      endcase
    end
  end

  // configuration registers
  assign config_accept = (state == STATE_BUDGET) && word_take && (config_planes != 4'd0) && (word_data >= BUDGET_MIN);
  assign block_header = (state == STATE_HEADER) && word_take && (header_type == TYPE_BLOCK);

  // count the blocks of a segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_in_segment <= '0;
    end else if (block_header) begin
      block_in_segment <= (block_in_segment == 2'd2) ? 2'd0 : block_in_segment + 2'd1;
    end
  end

  // Hold a valid configuration until the next segment. As the accumulator's
  // below, the gates of registers with a reset also run in reset.
  assign pending_enable = config_accept || !rst_n;

  bpc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_planes <= bpc_pkg::PLANES_RESET;
      pending_budget <= bpc_pkg::BUDGET_RESET;
    end else if (config_accept) begin
      pending_planes <= config_planes;
      pending_budget <= word_data;
    end
  end

  // take the pending configuration at the first block of a segment
  assign segment_enable = (block_header && (block_in_segment == 2'd0)) || !rst_n;

  bpc_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_enable),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_planes <= bpc_pkg::PLANES_RESET;
      segment_budget <= bpc_pkg::BUDGET_RESET;
    end else if (block_header && block_in_segment == 2'd0) begin
      segment_planes <= pending_planes;
      segment_budget <= pending_budget;
    end
  end

  // convert to sign and magnitude, saturating -32768
  assign coef_negated = 15'd0 - word_data[14:0];

  always_comb begin
    if (!word_data[15]) begin
      coef_sign_magnitude = word_data;
    end else if (word_data == 16'h8000) begin
      coef_sign_magnitude = 16'hFFFF;
    end else begin
      coef_sign_magnitude = {1'b1, coef_negated};
    end
  end

  // stage 1: converted coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= coef_take;
    end
  end

  assign coef_enable = coef_take || !rst_n;

  bpc_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_count <= '0;
    end else if (coef_take) begin
      coef_count <= coef_count + 9'd1;
    end
  end

  always_ff @(posedge coef_clk) begin
    if (coef_take) begin
      stage1_coef <= coef_sign_magnitude;
      stage1_index <= coef_count;
    end
  end

  // hold the even coefficient of a pair
  assign even_enable = stage1_valid && !stage1_index[0];

  bpc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    if (even_enable) begin
      even_coef <= stage1_coef;
    end
  end

  // code of one magnitude: highest set bit plus one
  always_comb begin
    magnitude_code = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (stage1_coef[bit_index]) begin
        magnitude_code = CODE_BITS'(bit_index + 1);
      end
    end
  end

  // stage 2: code and level-2 node of the coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  bpc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // Index bits 8:6, 5:3 and 2:0 are band, row and column. The root octant
  // takes bit 2 of each, the level-1 octant bit 1 of each.
  always_ff @(posedge stage2_clk) begin
    if (stage1_valid) begin
      stage2_code <= magnitude_code;
      stage2_node <= {stage1_index[8], stage1_index[5], stage1_index[2],
                      stage1_index[7], stage1_index[4], stage1_index[1]};
    end
  end

  // Gate the accumulator clock, and keep it running in reset: a simulator
  // that starts with the reset already low sees no reset edge, and clears
  // these registers only at a clock edge.
  assign accumulate_enable = stage2_valid || clear_pending || !rst_n;

  bpc_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // accumulate node codes
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int node = 0; node < LEVEL2_NODES; node++) begin
        level2_code[node] <= '0;
      end
      for (int node = 0; node < LEVEL1_NODES; node++) begin
        level1_code[node] <= '0;
      end
      root_code <= '0;
    end else if (clear_pending) begin
      for (int node = 0; node < LEVEL2_NODES; node++) begin
        level2_code[node] <= '0;
      end
      for (int node = 0; node < LEVEL1_NODES; node++) begin
        level1_code[node] <= '0;
      end
      root_code <= '0;
    end else if (stage2_valid) begin
      if (stage2_code > level2_code[stage2_node]) begin
        level2_code[stage2_node] <= stage2_code;
      end
      if (stage2_code > level1_code[stage2_node[5:3]]) begin
        level1_code[stage2_node[5:3]] <= stage2_code;
      end
      if (stage2_code > root_code) begin
        root_code <= stage2_code;
      end
    end
  end

  // arrange codes by node number
  always_comb begin
    node_codes = '0;
    node_codes[CODE_BITS-1:0] = root_code;
    for (int node = 0; node < LEVEL1_NODES; node++) begin
      node_codes[(1 + node) * CODE_BITS +: CODE_BITS] = level1_code[node];
    end
    for (int node = 0; node < LEVEL2_NODES; node++) begin
      node_codes[(1 + LEVEL1_NODES + node) * CODE_BITS +: CODE_BITS] = level2_code[node];
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
    end else if (pair_load || node_load || loaded_load) begin
      fr_valid <= 1'b1;
    end else if (fr_ready) begin
      fr_valid <= 1'b0;
    end
  end

  assign output_enable = pair_load || node_load || loaded_load;

  bpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (pair_load) begin
      fr_kind <= bpc_pkg::KIND_COEF;
      fr_addr <= stage1_index[8:1];
      fr_data <= {stage1_coef, even_coef};
    end else if (node_load) begin
      fr_kind <= bpc_pkg::KIND_NODE;
      fr_addr <= {4'd0, node_word};
      fr_data <= node_codes[node_word * 32 +: 32];
    end else if (loaded_load) begin
      fr_kind <= bpc_pkg::KIND_LOADED;
      fr_addr <= '0;
      fr_data <= {12'd0, segment_planes, segment_budget};
    end
  end

  assign busy = fr_valid || (state == STATE_COEF) || (state == STATE_DRAIN)
             || (state == STATE_NODES) || (state == STATE_LOADED);

  // check an output pair never meets a full output register
  assert property (@(posedge clk) disable iff (!rst_n)
                   pair_load |-> !fr_valid)
    else $error("coefficient pair with the output register full");

endmodule
