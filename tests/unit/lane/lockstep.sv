// Lane lockstep check
module lane_lockstep #(
  parameter int LANE = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        dl_valid,
  input logic [1:0]  dl_kind,
  input logic        dl_bank,
  input logic [7:0]  dl_addr,
  input logic [31:0] dl_data,
  input logic [1:0]  coef_release,
  input logic        rec_valid,
  input logic        rec_ready,
  input logic        rec_last,
  input logic [2:0]  rec_tag,
  input logic [4:0]  rec_pass,
  input logic [47:0] rec_data,
  input logic        sr_req,
  input logic [8:0]  sr_addr,
  input logic [63:0] sr_rdata,
  input logic        sr_rvalid,
  input logic [1:0]  stream_release,
  input logic        busy
);

  logic [1:0]  ref_coef_release;
  logic        ref_rec_valid;
  logic        ref_rec_last;
  logic [2:0]  ref_rec_tag;
  logic [4:0]  ref_rec_pass;
  logic [47:0] ref_rec_data;
  logic [63:0] ref_sr_rdata;
  logic        ref_sr_rvalid;
  logic        ref_busy;

  // reference lane on the same inputs
  ref_bpc_lane #(
    .LANE (LANE)
  ) u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dl_valid       (dl_valid),
    .dl_kind        (dl_kind),
    .dl_bank        (dl_bank),
    .dl_addr        (dl_addr),
    .dl_data        (dl_data),
    .coef_release   (ref_coef_release),
    .rec_valid      (ref_rec_valid),
    .rec_ready      (rec_ready),
    .rec_last       (ref_rec_last),
    .rec_tag        (ref_rec_tag),
    .rec_pass       (ref_rec_pass),
    .rec_data       (ref_rec_data),
    .sr_req         (sr_req),
    .sr_addr        (sr_addr),
    .sr_rdata       (ref_sr_rdata),
    .sr_rvalid      (ref_sr_rvalid),
    .stream_release (stream_release),
    .busy           (ref_busy)
  );

  string  path;
  longint cycles = 0;
  longint mismatches = 0;
  longint coef_reads = 0;
  longint ref_coef_reads = 0;
  longint list_reads = 0;
  longint ref_list_reads = 0;

  initial path = $sformatf("%m");

  task automatic mismatch(input string name, input logic [63:0] value, input logic [63:0] ref_value);
    mismatches++;
    if (mismatches <= 20) begin
      $display("lockstep: %s cycle %0d: %s is %h, reference %h", path, cycles, name, value, ref_value);
    end
  endtask

  // compare every output after the clock edge, data where it is valid
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (coef_release !== ref_coef_release) begin
        mismatch("coef_release", 64'(coef_release), 64'(ref_coef_release));
      end
      if (rec_valid !== ref_rec_valid) mismatch("rec_valid", 64'(rec_valid), 64'(ref_rec_valid));
      if (sr_rvalid !== ref_sr_rvalid) mismatch("sr_rvalid", 64'(sr_rvalid), 64'(ref_sr_rvalid));
      if (busy !== ref_busy) mismatch("busy", 64'(busy), 64'(ref_busy));
      if (rec_valid && {rec_last, rec_tag, rec_pass, rec_data}
                       !== {ref_rec_last, ref_rec_tag, ref_rec_pass, ref_rec_data}) begin
        mismatch("record", 64'({rec_last, rec_tag, rec_pass, rec_data}),
                 64'({ref_rec_last, ref_rec_tag, ref_rec_pass, ref_rec_data}));
      end
      if (sr_rvalid && sr_rdata !== ref_sr_rdata) mismatch("sr_rdata", sr_rdata, ref_sr_rdata);
    end
  end

  // count the reads of both lanes' coefficient and list memories
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      coef_reads += longint'(u_coef.rd_en);
      ref_coef_reads += longint'(u_ref.u_coef.rd_en);
      list_reads += longint'(u_list.rd_en);
      ref_list_reads += longint'(u_ref.u_list.rd_en);
    end
  end

  final begin
    $display("lockstep: %m: %0d cycles, %0d mismatches", cycles, mismatches);
    $display("lockstep: %m: coefficient reads %0d, reference %0d; list reads %0d, reference %0d",
             coef_reads, ref_coef_reads, list_reads, ref_list_reads);
  end

endmodule

bind bpc_lane lane_lockstep #(.LANE (LANE)) u_lockstep (.*);
