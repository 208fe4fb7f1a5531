// Lane node-code banks
module bpc_lane_nodes (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                write,
  input  logic                                write_bank,
  input  logic [3:0]                          write_word,
  input  logic [31:0]                         write_data,
  input  logic                                read_bank,
  output logic [bpc_pkg::NODES-1:0][3:0]      codes
);

  localparam int NODES = bpc_pkg::NODES;
  localparam int WORDS = bpc_pkg::NODE_WORDS;

  logic [1:0] bank_clk;

  // one clock gate per bank, open only for a node word to that bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_bank == bank[0])),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    // data registers, qualified by the bank's loaded flag
    logic [WORDS*8-1:0][3:0] stored;

    always_ff @(posedge bank_clk[bank]) begin
      for (int word = 0; word < WORDS; word++) begin
        if (write && write_bank == bank[0] && write_word == 4'(word)) begin
          for (int k = 0; k < 8; k++) begin
            stored[8*word+k] <= write_data[4*k +: 4];
          end
        end
      end
    end
  end

  // codes of the bank being coded
  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      codes[node] = read_bank ? g_bank[1].stored[node] : g_bank[0].stored[node];
    end
  end

endmodule
