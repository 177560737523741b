// Miter of the two copies, with lane 2's read data register equal whenever the crossbar selects it
module read_clear_check (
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
  input  wire          out_credit
);

  wire [3:0]    lane_select;
  wire [1023:0] data_gold;
  wire [1023:0] data_gate;

  miter u_miter (
    .partition_reset_n(partition_reset_n),
    .blk_valid(blk_valid),
    .blk_tag(blk_tag),
    .blk_raw(blk_raw),
    .blk_start(blk_start),
    .blk_size(blk_size),
    .blk_checksum(blk_checksum),
    .rd_data(rd_data),
    .stale_data(stale_data),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_lane(cmd_lane),
    .cmd_len(cmd_len),
    .cmd_header(cmd_header),
    .out_credit(out_credit),
    .\u_packer.lane_select_gold (lane_select),
    .\u_packer.rd_data_q_gold (data_gold),
    .\u_packer.rd_data_q_gate (data_gate)
  );

  always @* begin
    if (lane_select[2]) assert (data_gold[767:512] == data_gate[767:512]);
  end

endmodule
