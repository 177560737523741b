// Sequencer and packer as the top joins them, with each lane's descriptor outputs modelled from its own rules
module new_block_wrap (
  input  wire          partition_reset_n,
  input  wire [3:0]    ready,
  input  wire [3:0]    blk_raw,
  input  wire [31:0]   blk_start,
  input  wire [51:0]   blk_size,
  input  wire [51:0]   blk_raw_size,
  input  wire [127:0]  blk_checksum,
  input  wire [3:0]    blk_frame_end,
  input  wire [1023:0] rd_data,
  input  wire          checksum_ready,
  input  wire [3:0]    cmd_len,
  input  wire [87:0]   cmd_header,
  input  wire          out_credit,
  output wire [3:0]    rd_valid,
  output wire [3:0]    rd_copy,
  output wire [31:0]   rd_row,
  output wire [3:0]    rel_valid,
  output wire          frame_start,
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

  // Lane descriptors. A lane's oldest block stays ready, once it is, until a release retires it. The lane
  // samples rel_valid in its edge register, drops blk_valid for a cycle at the release and toggles the tag.
  reg [3:0] lane_reset_n = 4'd0;
  reg [3:0] release_valid = 4'd0;
  reg [3:0] head_tag = 4'd0;
  reg [3:0] blk_valid = 4'd0;
  reg [3:0] blk_tag = 4'd0;
  reg [3:0] ready_last = 4'd0;
  reg [3:0] release_last = 4'd0;
  wire [3:0] release_block = release_valid & ready;

  always @(posedge clk) begin
    lane_reset_n <= {4{partition_reset_n}};
    ready_last <= ready;
    release_last <= release_block;
    if (lane_reset_n != 4'hF) begin
      release_valid <= 4'd0;
      head_tag <= 4'd0;
      blk_valid <= 4'd0;
      blk_tag <= 4'd0;
    end else begin
      release_valid <= rel_valid;
      head_tag <= head_tag ^ release_block;
      blk_valid <= ready & ~release_block;
      blk_tag <= head_tag ^ release_block;
    end
  end

  always @* begin
    if (lane_reset_n != 4'hF) assume (ready == 4'd0);
    assume ((ready_last & ~release_last & ~ready) == 4'd0 || lane_reset_n != 4'hF);
  end

  // the top's edge register for its own core logic
  reg core_reset_n = 1'b0;

  always @(posedge clk) begin
    core_reset_n <= partition_reset_n;
  end

  wire       cmd_valid;
  wire [1:0] cmd_kind;
  wire [1:0] cmd_lane;
  wire       cmd_credit;

  lfa_sequencer u_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .lane_blk_valid(blk_valid),
    .lane_blk_tag(blk_tag),
    .lane_blk_frame_end(blk_frame_end),
    .lane_blk_raw_size(blk_raw_size),
    .checksum_ready(checksum_ready),
    .frame_start(frame_start),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_lane(cmd_lane),
    .cmd_credit(cmd_credit)
  );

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
    .l2_rd_data(rd_data[767:512]),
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
