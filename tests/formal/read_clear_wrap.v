// Packer whose lane 2 read data may carry anything outside the cycles that return a read, when STALE is 1
module read_clear_wrap #(
  parameter STALE = 0
) (
  input  wire          partition_reset_n,
  input  wire [3:0]    blk_valid,
  input  wire [3:0]    blk_tag,
  input  wire [3:0]    blk_raw,
  input  wire [31:0]   blk_start,
  input  wire [51:0]   blk_size,
  input  wire [127:0]  blk_checksum,
  input  wire [1023:0] rd_data,
  input  wire [255:0]  stale_data,
  input  wire          cmd_valid,
  input  wire [1:0]    cmd_kind,
  input  wire [1:0]    cmd_lane,
  input  wire [3:0]    cmd_len,
  input  wire [87:0]   cmd_header,
  input  wire          out_credit,
  output wire [3:0]    rd_valid,
  output wire [3:0]    rd_copy,
  output wire [31:0]   rd_row,
  output wire [3:0]    rel_valid,
  output wire          cmd_credit,
  output wire          out_valid,
  output wire [255:0]  out_data,
  output wire [5:0]    out_bytes,
  output wire          out_last
);

  // clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Lane 2's read pipeline, with the resets of its request, select and spine registers. A read whose
  // request the lane samples at edge 1 is in rd_data from edge 5 to edge 6.
  reg       lane_reset_n = 1'b0;
  reg [4:1] read_stage = 4'd0;
  reg       read_return = 1'b0;

  always @(posedge clk) begin
    lane_reset_n <= partition_reset_n;
    read_stage <= lane_reset_n ? {read_stage[3:1], rd_valid[2]} : 4'd0;
    read_return <= read_stage[4];
  end

  wire [255:0] lane2_data = (STALE && !read_return) ? stale_data : rd_data[767:512];

  lfa_packer u_packer (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(1'b0),
    .scan_in(14'd0),
    .scan_out(),
    .l0_rd_valid(rd_valid[0]),
    .l0_rd_copy(rd_copy[0]),
    .l0_rd_row(rd_row[7:0]),
    .l0_rd_data(rd_data[255:0]),
    .l0_blk_valid(blk_valid[0]),
    .l0_blk_tag(blk_tag[0]),
    .l0_blk_raw(blk_raw[0]),
    .l0_blk_start(blk_start[7:0]),
    .l0_blk_size(blk_size[12:0]),
    .l0_blk_checksum(blk_checksum[31:0]),
    .l0_rel_valid(rel_valid[0]),
    .l1_rd_valid(rd_valid[1]),
    .l1_rd_copy(rd_copy[1]),
    .l1_rd_row(rd_row[15:8]),
    .l1_rd_data(rd_data[511:256]),
    .l1_blk_valid(blk_valid[1]),
    .l1_blk_tag(blk_tag[1]),
    .l1_blk_raw(blk_raw[1]),
    .l1_blk_start(blk_start[15:8]),
    .l1_blk_size(blk_size[25:13]),
    .l1_blk_checksum(blk_checksum[63:32]),
    .l1_rel_valid(rel_valid[1]),
    .l2_rd_valid(rd_valid[2]),
    .l2_rd_copy(rd_copy[2]),
    .l2_rd_row(rd_row[23:16]),
    .l2_rd_data(lane2_data),
    .l2_blk_valid(blk_valid[2]),
    .l2_blk_tag(blk_tag[2]),
    .l2_blk_raw(blk_raw[2]),
    .l2_blk_start(blk_start[23:16]),
    .l2_blk_size(blk_size[38:26]),
    .l2_blk_checksum(blk_checksum[95:64]),
    .l2_rel_valid(rel_valid[2]),
    .l3_rd_valid(rd_valid[3]),
    .l3_rd_copy(rd_copy[3]),
    .l3_rd_row(rd_row[31:24]),
    .l3_rd_data(rd_data[1023:768]),
    .l3_blk_valid(blk_valid[3]),
    .l3_blk_tag(blk_tag[3]),
    .l3_blk_raw(blk_raw[3]),
    .l3_blk_start(blk_start[31:24]),
    .l3_blk_size(blk_size[51:39]),
    .l3_blk_checksum(blk_checksum[127:96]),
    .l3_rel_valid(rel_valid[3]),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_lane(cmd_lane),
    .cmd_len(cmd_len),
    .cmd_header(cmd_header),
    .cmd_credit(cmd_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_credit(out_credit)
  );

endmodule
