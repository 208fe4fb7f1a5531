// Coefficient memory unit testbench
`timescale 1ns/1ps

module tb_coef;

  localparam int WORDS = 512;
  localparam int RANDOM_CYCLES = 20000;
  localparam int LONG_IDLE = 300;
  localparam int COLLIDE_CYCLE = 700;
  localparam int ERRORS_SHOWN = 10;

  logic        clk;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [31:0] wr_mask;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] compact_data;
  logic [31:0] first_data;

  bpc_coef_memory compact (
    .clk     (clk),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (compact_data)
  );

  bpc_coef_memory_first first (
    .clk     (clk),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (first_data)
  );

  initial clk = 1'b0;
  always #4.2515 clk = !clk;

  // reference model
  logic [31:0] memory [WORDS];
  logic [31:0] read_word;
  logic        read_pending;
  logic [31:0] expected;
  logic        expected_valid;
  logic        landed;

  // counts
  longint cycle;
  int     reads;
  int     writes;
  int     cross_cycles;
  int     hold_checks;
  int     checks;
  int     errors;
  int     unwritten_reads;
  string  phase;

  // words of the read hold case, at both ends of each block
  logic [8:0] hold_words [4] = '{9'h000, 9'h0FF, 9'h100, 9'h1FF};

  // Update the model at each edge from the inputs driven at the falling
  // edge before it. A read takes the word before a write of the same edge.
  always @(posedge clk) begin
    cycle++;
    landed = read_pending;
    if (read_pending) begin
      expected = read_word;
      expected_valid = 1'b1;
    end
    read_pending = rd_en;
    if (rd_en) begin
      read_word = memory[rd_addr];
      reads++;
      if ($isunknown(read_word)) unwritten_reads++;
    end
    if (wr_en) begin
      memory[wr_addr] = (memory[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
      writes++;
    end
    if (rd_en && wr_en) cross_cycles++;
  end

  // Compare both wrappers with the model and with each other
  task automatic check();
    if (!expected_valid) return;
    checks++;
    if (!landed) hold_checks++;
    if (compact_data !== expected || first_data !== expected) begin
      errors++;
      if (errors <= ERRORS_SHOWN)
        $display("coef: cycle %0d (%s) expected %08h, compact %08h, first die %08h",
                 cycle, phase, expected, compact_data, first_data);
    end else if (compact_data !== first_data) begin
      errors++;
      if (errors <= ERRORS_SHOWN)
        $display("coef: cycle %0d (%s) compact %08h differs from first die %08h",
                 cycle, phase, compact_data, first_data);
    end
  endtask

  // Check the outputs, then drive the next cycle's inputs, at a falling edge
  task automatic step(input logic read, input logic [8:0] read_addr,
                      input logic write, input logic [8:0] write_addr,
                      input logic [31:0] data, input logic [31:0] mask);
    @(negedge clk);
    check();
    rd_en   = read;
    rd_addr = read_addr;
    wr_en   = write;
    wr_addr = write_addr;
    wr_data = data;
    wr_mask = mask;
  endtask

  task automatic idle(input int count);
    repeat (count) step(1'b0, $urandom, 1'b0, $urandom, $urandom, $urandom);
  endtask

  task automatic read(input logic [8:0] addr);
    step(1'b1, addr, 1'b0, $urandom, $urandom, $urandom);
  endtask

  task automatic write(input logic [8:0] addr, input logic [31:0] data, input logic [31:0] mask);
    step(1'b0, $urandom, 1'b1, addr, data, mask);
  endtask

  function automatic logic [31:0] random_mask();
    int pick = $urandom_range(99);
    logic [31:0] mask = '0;
    if (pick < 25) return '1;
    if (pick < 32) return '0;
    if (pick < 60) begin
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if ($urandom_range(1)) mask[byte_index*8 +: 8] = 8'hFF;
      return mask;
    end
    return $urandom;
  endfunction

  // Pick a read address: the last one, a recent write, or any word
  logic [8:0] last_read;
  logic [8:0] recent [8];

  function automatic logic [8:0] pick_address(input logic block);
    int pick = $urandom_range(99);
    logic [8:0] addr;
    if (pick < 15) addr = last_read;
    else if (pick < 45) addr = recent[$urandom_range(7)];
    else addr = $urandom;
    addr[8] = block;
    return addr;
  endfunction

  // Random traffic. Both wrappers take a read and a write in one cycle only
  // for different blocks, except for the one forced collision.
  task automatic random_traffic(input int count, input bit collide);
    logic       block;
    logic [8:0] read_addr;
    logic [8:0] write_addr;
    int         pick;

    for (int index = 0; index < count; index++) begin
      if (collide && index == COLLIDE_CYCLE) begin
        block = $urandom_range(1);
        read_addr = {block, 8'h11};
        write_addr = {block, 8'h22};
        $display("coef: forcing a read and a write of block %0d in one cycle", block);
        step(1'b1, read_addr, 1'b1, write_addr, $urandom, random_mask());
        last_read = read_addr;
        continue;
      end

      pick = $urandom_range(99);
      block = $urandom_range(1);
      read_addr = pick_address(block);
      write_addr = $urandom_range(3) == 0 ? recent[$urandom_range(7)] : 9'($urandom);
      if (pick < 2) begin
        idle($urandom_range(1, 40));
      end else if (pick < 14) begin
        idle(1);
      end else if (pick < 40) begin
        step(1'b1, read_addr, 1'b0, write_addr, $urandom, $urandom);
        last_read = read_addr;
      end else if (pick < 64) begin
        write_addr[8] = $urandom_range(1);
        step(1'b0, read_addr, 1'b1, write_addr, $urandom, random_mask());
        recent[$urandom_range(7)] = write_addr;
      end else if (pick < 70) begin
        repeat ($urandom_range(2, 12)) begin
          read_addr = pick_address($urandom_range(1));
          read(read_addr);
          last_read = read_addr;
        end
      end else begin
        write_addr[8] = !block;
        step(1'b1, read_addr, 1'b1, write_addr, $urandom, random_mask());
        last_read = read_addr;
        recent[$urandom_range(7)] = write_addr;
      end
    end
  endtask

  initial begin
    bit collide;
    logic [8:0] addr;
    logic [31:0] data;

    collide = $test$plusargs("collide");
    rd_en = 1'b0;
    wr_en = 1'b0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;
    wr_mask = '0;
    read_pending = 1'b0;
    expected_valid = 1'b0;
    landed = 1'b0;
    foreach (memory[index]) memory[index] = 'x;
    foreach (recent[index]) recent[index] = 9'($urandom);
    last_read = '0;
    idle(4);

    // fill every word
    phase = "fill";
    $display("coef: filling both blocks");
    for (int index = 0; index < WORDS; index++) write(9'(index), $urandom, '1);

    // hold a read across writes to its address
    phase = "read hold";
    $display("coef: read hold across writes of the same word");
    foreach (hold_words[index]) begin
      addr = hold_words[index];
      read(addr);
      for (int count = 0; count < 6; count++) write(addr, ~memory[addr], random_mask() | 32'h1);
      idle(2);
      read(addr);
      write(addr, ~memory[addr], '1);
      write(addr, $urandom, 32'hFFFF0000);
      read(addr);
      idle(3);
    end

    // first read after a long idle, then a long hold
    phase = "long idle";
    $display("coef: first read after %0d idle cycles", LONG_IDLE);
    idle(LONG_IDLE);
    read(9'h1A5);
    idle(LONG_IDLE);
    read(9'h05A);
    read(9'h15A);
    idle(LONG_IDLE);

    // Alternate the blocks every cycle, so that each block is written in
    // the cycle after its last read.
    phase = "alternate";
    $display("coef: alternating blocks every cycle");
    for (int index = 0; index < 128; index++) begin
      addr = 9'($urandom);
      addr[8] = index[0];
      step(1'b1, addr, 1'b1, {!index[0], addr[7:0]}, $urandom, random_mask());
    end
    for (int index = 0; index < 64; index++) begin
      addr = 9'($urandom);
      addr[8] = index[0];
      read(addr);
    end
    for (int index = 0; index < 64; index++) begin
      addr = 9'($urandom);
      addr[8] = index[0];
      read(addr);
      write(addr, $urandom, random_mask());
      read(addr);
    end

    // back-to-back and repeated reads
    phase = "back to back";
    $display("coef: back-to-back and repeated reads");
    for (int index = 9'h0FA; index <= 9'h106; index++) read(9'(index));
    repeat (8) read(9'h0FF);
    repeat (8) read(9'h100);
    for (int index = 0; index < 16; index++) read(index[0] ? 9'h0FF : 9'h100);
    idle(2);

    // random traffic
    phase = "random";
    $display("coef: %0d cycles of random traffic", RANDOM_CYCLES);
    random_traffic(RANDOM_CYCLES, collide);
    idle(4);

    $display("coef: %0d cycles, %0d reads, %0d writes, %0d reads beside a write, %0d hold cycles, %0d checks, %0d errors",
             cycle, reads, writes, cross_cycles, hold_checks, checks, errors);
    if (unwritten_reads != 0) begin
      $display("coef: %0d reads of unwritten words", unwritten_reads);
      errors += unwritten_reads;
    end
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
