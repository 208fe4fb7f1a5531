// Lane unit testbench
`timescale 1ns/1ps

module tb_lane;

  localparam int LANE = 2;
  localparam int STIM_MAX = 65536;
  localparam int EXPECT_MAX = 65536;
  localparam int BLOCKS_MAX = 256;
  localparam int TIMEOUT = 2000000;

  logic        clk;
  logic        rst_n;
  logic        dl_valid;
  logic [1:0]  dl_kind;
  logic        dl_bank;
  logic [7:0]  dl_addr;
  logic [31:0] dl_data;
  logic [1:0]  coef_release;
  logic        rec_valid;
  logic        rec_ready;
  logic        rec_last;
  logic [2:0]  rec_tag;
  logic [4:0]  rec_pass;
  logic [47:0] rec_data;
  logic        sr_req;
  logic [8:0]  sr_addr;
  logic [63:0] sr_rdata;
  logic        sr_rvalid;
  logic [1:0]  stream_release;
  logic        busy;

  bpc_lane #(
    .LANE (LANE)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .dl_valid       (dl_valid),
    .dl_kind        (dl_kind),
    .dl_bank        (dl_bank),
    .dl_addr        (dl_addr),
    .dl_data        (dl_data),
    .coef_release   (coef_release),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (rec_last),
    .rec_tag        (rec_tag),
    .rec_pass       (rec_pass),
    .rec_data       (rec_data),
    .sr_req         (sr_req),
    .sr_addr        (sr_addr),
    .sr_rdata       (sr_rdata),
    .sr_rvalid      (sr_rvalid),
    .stream_release (stream_release),
    .busy           (busy)
  );

  initial clk = 1'b0;
  always #4.2515 clk = !clk;

  // vectors
  logic [63:0] stim [STIM_MAX];
  logic [63:0] expect_mem [EXPECT_MAX];
  int          block_count;
  int          word_count [BLOCKS_MAX];
  int          record_count [BLOCKS_MAX];
  int          word_base [BLOCKS_MAX];
  int          record_base [BLOCKS_MAX];
  int          errors [BLOCKS_MAX];
  string       vectors;
  int          ready_percent;
  int          read_gap_percent;
  int          hog_percent;  // per mille chance a cycle of a long read burst

  // run state
  longint      cycle;
  logic [1:0]  bank_full;
  int          blocks_recorded;
  int          blocks_streamed;
  int          record_index;
  int          record_block;
  int          stream_queue [$];
  int          stream_bank_of [BLOCKS_MAX];
  longint      coding_start;
  int          coding_block;
  longint      coding_cycles [BLOCKS_MAX];

  typedef struct {
    logic        check;
    int          block;
    int          word;
  } read_t;

  read_t       reads_pending [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dispatch bus, one word a cycle with random gaps
  task automatic drive_blocks();
    int     total;
    int     block;
    logic   bank;
    logic [63:0] word;
    total = int'(stim[0]);
    block = 0;
    bank = 1'b0;
    for (int index = 1; index <= total; index++) begin
      word = stim[index];
      if (word[41:40] == 2'd0 && word[39:32] == 8'd0) begin
        while (bank_full[bank]) begin
          @(posedge clk);
        end
        bank_full[bank] = 1'b1;
      end
      if (($urandom % 100) < 5) begin
        @(posedge clk);
      end
      dl_valid <= 1'b1;
      dl_kind <= word[41:40];
      dl_bank <= bank;
      dl_addr <= word[39:32];
      dl_data <= word[31:0];
      @(posedge clk);
      dl_valid <= 1'b0;
      if (word[41:40] == 2'd2) begin
        block++;
        bank = !bank;
      end
    end
  endtask

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (coef_release[bank]) begin
        if (!bank_full[bank]) begin
          $error("coef_release[%0d] for a free bank", bank);
        end
        bank_full[bank] = 1'b0;
      end
    end
  end

  // records against the model, in order
  always @(posedge clk) begin
    rec_ready <= ($urandom % 100) < ready_percent;
    if (rst_n && rec_valid && rec_ready) begin
      logic [63:0] expected;
      logic [63:0] got;
      if (record_block >= block_count) begin
        $error("record after the last block");
      end else begin
        expected = expect_mem[record_base[record_block] + record_index];
        got = {7'd0, rec_last, rec_tag, rec_pass, rec_data};
        if (got !== expected) begin
          $error("block %0d record %0d: got last %0d tag %0d pass %0d data %012x, expected last %0d tag %0d pass %0d data %012x",
                 record_block, record_index, rec_last, rec_tag, rec_pass, rec_data,
                 expected[56], expected[55:53], expected[52:48], expected[47:0]);
          errors[record_block]++;
        end
        record_index++;
        if (rec_last) begin
          if (record_index != record_count[record_block]) begin
            $error("block %0d: %0d records, expected %0d", record_block, record_index,
                   record_count[record_block]);
            errors[record_block]++;
          end
          stream_bank_of[record_block] = int'(rec_data[34]);
          stream_queue.push_back(record_block);
          record_block++;
          record_index = 0;
          blocks_recorded++;
        end
      end
    end
  end

  // coding time and list collisions, sampled away from the active edge
  logic coder_was_busy;
  int   collisions;
  int   holds;

  always @(negedge clk) begin
    if (!rst_n) begin
      coder_was_busy <= 1'b0;
    end else begin
      coder_was_busy <= dut.u_coder.busy;
      if (dut.u_coder.u_reader.collide && dut.u_coder.u_reader.left_nonzero) begin
        collisions++;
      end
      if (dut.u_coder.running && dut.pack_hold) begin
        holds++;
      end
      if (dut.u_coder.busy && !coder_was_busy) begin
        coding_start = cycle;
      end
      if (!dut.u_coder.busy && coder_was_busy) begin
        coding_cycles[coding_block] = cycle - coding_start;
        coding_block++;
      end
    end
  end

  // interleaver side: read each finished block back, then free its bank
  task automatic read_blocks();
    int block;
    int bank;
    int hog_cycles;
    while (blocks_streamed < block_count) begin
      if (stream_queue.size() == 0) begin
        @(posedge clk);
        if (($urandom % 1000) < hog_percent) begin
          hog_cycles = 50 + int'($urandom % 150);
          for (int count = 0; count < hog_cycles; count++) begin
            sr_req <= 1'b1;
            sr_addr <= 9'($urandom);
            reads_pending.push_back('{check: 1'b0, block: 0, word: 0});
            @(posedge clk);
          end
          sr_req <= 1'b0;
        end
        continue;
      end
      block = stream_queue.pop_front();
      bank = stream_bank_of[block];
      for (int word = 0; word < word_count[block]; word++) begin
        while (($urandom % 100) < read_gap_percent) begin
          @(posedge clk);
        end
        sr_req <= 1'b1;
        sr_addr <= {bank[0], 8'(word)};
        reads_pending.push_back('{check: 1'b1, block: block, word: word});
        @(posedge clk);
        sr_req <= 1'b0;
      end
      while (reads_pending.size() != 0) begin
        @(posedge clk);
      end
      stream_release[bank] <= 1'b1;
      @(posedge clk);
      stream_release[bank] <= 1'b0;
      blocks_streamed++;
      $display("tb_lane: block %0d read back from stream bank %0d, %0d errors", block, bank,
               errors[block]);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && sr_rvalid) begin
      read_t pending;
      if (reads_pending.size() == 0) begin
        $error("stream word returned without a request");
      end else begin
        pending = reads_pending.pop_front();
        if (pending.check && sr_rdata !== expect_mem[word_base[pending.block] + pending.word]) begin
          $error("block %0d word %0d: got %016x, expected %016x", pending.block, pending.word,
                 sr_rdata, expect_mem[word_base[pending.block] + pending.word]);
          errors[pending.block]++;
        end
      end
    end
  end

  initial begin
    int index;
    int passed;
    int failed;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lane/vectors";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 40;
    end
    if (!$value$plusargs("gap=%d", read_gap_percent)) begin
      read_gap_percent = 20;
    end
    if (!$value$plusargs("hog=%d", hog_percent)) begin
      hog_percent = 5;
    end
    $readmemh({vectors, "/stim.hex"}, stim);
    $readmemh({vectors, "/expect.hex"}, expect_mem);
    block_count = int'(expect_mem[0]);
    index = 1;
    for (int block = 0; block < block_count; block++) begin
      word_count[block] = int'(expect_mem[index]);
      record_count[block] = int'(expect_mem[index + 1]);
      word_base[block] = index + 2;
      record_base[block] = index + 2 + word_count[block];
      index = record_base[block] + record_count[block];
      errors[block] = 0;
    end
    $display("tb_lane: %0d blocks, %0d dispatch words from %s", block_count, stim[0], vectors);

    cycle = 0;
    bank_full = '0;
    blocks_recorded = 0;
    blocks_streamed = 0;
    record_index = 0;
    record_block = 0;
    coding_block = 0;
    collisions = 0;
    holds = 0;
    dl_valid = 1'b0;
    dl_kind = '0;
    dl_bank = 1'b0;
    dl_addr = '0;
    dl_data = '0;
    rec_ready = 1'b0;
    sr_req = 1'b0;
    sr_addr = '0;
    stream_release = '0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    fork
      drive_blocks();
      read_blocks();
      begin
        while (cycle < TIMEOUT) begin
          @(posedge clk);
        end
        $fatal(1, "timeout: %0d blocks recorded, %0d streamed", blocks_recorded, blocks_streamed);
      end
    join_any
    wait (blocks_streamed == block_count);
    repeat (10) @(posedge clk);
    if (busy) begin
      $error("lane still busy after the last block");
    end

    passed = 0;
    failed = 0;
    for (int block = 0; block < block_count; block++) begin
      $display("block %2d: %4d words, %2d records, %5d coding cycles, %s", block,
               word_count[block], record_count[block], coding_cycles[block],
               errors[block] == 0 ? "pass" : "FAIL");
      if (errors[block] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("tb_lane: %0d list reads delayed by a write, %0d cycles held by the stream buffer",
             collisions, holds);
    $display("lane: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
