// Packer scheduler whose reset lasts at least two clock edges, under a clock that toggles at every solver step
module release_reset_wrap (
  input  wire         reset_pin_n,
  input  wire         scan_en,
  input  wire         cmd_valid,
  input  wire [1:0]   cmd_kind,
  input  wire [1:0]   cmd_lane,
  input  wire [3:0]   cmd_len,
  input  wire [87:0]  cmd_header,
  output wire         cmd_credit,
  input  wire [3:0]   blk_valid,
  input  wire [3:0]   blk_tag,
  input  wire [3:0]   blk_raw,
  input  wire [31:0]  blk_start,
  input  wire [51:0]  blk_size,
  input  wire [127:0] blk_checksum,
  input  wire         out_credit,
  output wire [3:0]   rd_valid,
  output wire [3:0]   rd_copy,
  output wire [31:0]  rd_row,
  output wire [3:0]   rel_valid,
  output wire         issue_valid,
  output wire [3:0]   issue_lane,
  output wire         issue_field,
  output wire [31:0]  issue_data,
  output wire [4:0]   issue_fill,
  output wire         issue_emit,
  output wire         issue_last,
  output wire [5:0]   issue_bytes
);

  // clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // reset stretched by one edge
  reg reset_last_n = 1'b0;

  always @(posedge clk) begin
    reset_last_n <= reset_pin_n;
  end

  lfa_pack_sched u_sched (
    .clk(clk),
    .rst_n(reset_pin_n && reset_last_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_lane(cmd_lane),
    .cmd_len(cmd_len),
    .cmd_header(cmd_header),
    .cmd_credit(cmd_credit),
    .blk_valid(blk_valid),
    .blk_tag(blk_tag),
    .blk_raw(blk_raw),
    .blk_start(blk_start),
    .blk_size(blk_size),
    .blk_checksum(blk_checksum),
    .out_credit(out_credit),
    .rd_valid(rd_valid),
    .rd_copy(rd_copy),
    .rd_row(rd_row),
    .rel_valid(rel_valid),
    .issue_valid(issue_valid),
    .issue_lane(issue_lane),
    .issue_field(issue_field),
    .issue_data(issue_data),
    .issue_fill(issue_fill),
    .issue_emit(issue_emit),
    .issue_last(issue_last),
    .issue_bytes(issue_bytes)
  );

endmodule
