// Oxpecker-LFA top level: four lanes, the packer, and the top's own sequencer, header, egress and APB logic.
// The core reset reaches every core flop through exactly four registers: the two synchronizer flops, the
// distribution register that feeds each partition's rst_n, and one edge register per level (core_reset_n
// here). APB flops reset straight from their synchronizer.
module oxpecker_lfa
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic m0_raw_valid,
  output logic m0_raw_ready,
  input  logic [63:0] m0_raw_data,
  input  logic [3:0] m0_raw_bytes,
  input  logic m0_raw_last,
  input  logic m0_raw_frame_end,
  input  logic m0_seq_valid,
  output logic m0_seq_ready,
  input  logic [47:0] m0_seq_data,
  input  logic m0_seq_last,

  input  logic m1_raw_valid,
  output logic m1_raw_ready,
  input  logic [63:0] m1_raw_data,
  input  logic [3:0] m1_raw_bytes,
  input  logic m1_raw_last,
  input  logic m1_raw_frame_end,
  input  logic m1_seq_valid,
  output logic m1_seq_ready,
  input  logic [47:0] m1_seq_data,
  input  logic m1_seq_last,

  input  logic m2_raw_valid,
  output logic m2_raw_ready,
  input  logic [63:0] m2_raw_data,
  input  logic [3:0] m2_raw_bytes,
  input  logic m2_raw_last,
  input  logic m2_raw_frame_end,
  input  logic m2_seq_valid,
  output logic m2_seq_ready,
  input  logic [47:0] m2_seq_data,
  input  logic m2_seq_last,

  input  logic m3_raw_valid,
  output logic m3_raw_ready,
  input  logic [63:0] m3_raw_data,
  input  logic [3:0] m3_raw_bytes,
  input  logic m3_raw_last,
  input  logic m3_raw_frame_end,
  input  logic m3_seq_valid,
  output logic m3_seq_ready,
  input  logic [47:0] m3_seq_data,
  input  logic m3_seq_last,

  output logic eg_valid,
  input  logic eg_ready,
  output logic [255:0] eg_data,
  output logic [5:0] eg_bytes,
  output logic eg_last,

  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [ALL_SCAN_CHAINS-1:0] scan_out
);

  localparam int PACKER_SCAN_BASE = NUM_LANES * LANE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = PACKER_SCAN_BASE + PACKER_SCAN_CHAINS;

  // core reset: synchronizer, distribution register, top edge register
  logic core_sync_n;
  logic partition_reset_n;
  logic core_reset_n;

  lfa_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_pin_n(rst_n),
    .reset_n(core_sync_n)
  );

  always_ff @(posedge clk) begin
    partition_reset_n <= core_sync_n;
    core_reset_n <= partition_reset_n;
  end

  // APB reset
  logic apb_reset_n;

  lfa_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_pin_n(presetn),
    .reset_n(apb_reset_n)
  );

  // lane and packer wiring
  logic ingest_en;
  logic [NUM_LANES-1:0] lane_rd_valid;
  logic [NUM_LANES-1:0] lane_rd_copy;
  logic [NUM_LANES-1:0][7:0] lane_rd_row;
  logic [NUM_LANES-1:0][255:0] lane_rd_data;
  logic [NUM_LANES-1:0] lane_blk_valid;
  logic [NUM_LANES-1:0] lane_blk_tag;
  logic [NUM_LANES-1:0] lane_blk_raw;
  logic [NUM_LANES-1:0][7:0] lane_blk_start;
  logic [NUM_LANES-1:0][12:0] lane_blk_size;
  logic [NUM_LANES-1:0][12:0] lane_blk_raw_size;
  logic [NUM_LANES-1:0][31:0] lane_blk_checksum;
  logic [NUM_LANES-1:0] lane_blk_frame_end;
  logic [NUM_LANES-1:0] lane_rel_valid;
  logic [NUM_LANES-1:0] lane_seq_error;

  logic cmd_valid;
  logic [1:0] cmd_kind;
  logic [1:0] cmd_lane;
  logic [3:0] cmd_len;
  logic [87:0] cmd_header;
  logic cmd_credit;

  logic out_valid;
  logic [255:0] out_data;
  logic [5:0] out_bytes;
  logic out_last;
  logic out_credit;

  // lanes
  lfa_lane u_lane0 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .raw_valid(m0_raw_valid),
    .raw_ready(m0_raw_ready),
    .raw_data(m0_raw_data),
    .raw_bytes(m0_raw_bytes),
    .raw_last(m0_raw_last),
    .raw_frame_end(m0_raw_frame_end),
    .seq_valid(m0_seq_valid),
    .seq_ready(m0_seq_ready),
    .seq_data(m0_seq_data),
    .seq_last(m0_seq_last),
    .ingest_en(ingest_en),
    .rd_valid(lane_rd_valid[0]),
    .rd_copy(lane_rd_copy[0]),
    .rd_row(lane_rd_row[0]),
    .rd_data(lane_rd_data[0]),
    .blk_valid(lane_blk_valid[0]),
    .blk_tag(lane_blk_tag[0]),
    .blk_raw(lane_blk_raw[0]),
    .blk_start(lane_blk_start[0]),
    .blk_size(lane_blk_size[0]),
    .blk_raw_size(lane_blk_raw_size[0]),
    .blk_checksum(lane_blk_checksum[0]),
    .blk_frame_end(lane_blk_frame_end[0]),
    .rel_valid(lane_rel_valid[0]),
    .st_seq_error(lane_seq_error[0])
  );

  lfa_lane u_lane1 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .raw_valid(m1_raw_valid),
    .raw_ready(m1_raw_ready),
    .raw_data(m1_raw_data),
    .raw_bytes(m1_raw_bytes),
    .raw_last(m1_raw_last),
    .raw_frame_end(m1_raw_frame_end),
    .seq_valid(m1_seq_valid),
    .seq_ready(m1_seq_ready),
    .seq_data(m1_seq_data),
    .seq_last(m1_seq_last),
    .ingest_en(ingest_en),
    .rd_valid(lane_rd_valid[1]),
    .rd_copy(lane_rd_copy[1]),
    .rd_row(lane_rd_row[1]),
    .rd_data(lane_rd_data[1]),
    .blk_valid(lane_blk_valid[1]),
    .blk_tag(lane_blk_tag[1]),
    .blk_raw(lane_blk_raw[1]),
    .blk_start(lane_blk_start[1]),
    .blk_size(lane_blk_size[1]),
    .blk_raw_size(lane_blk_raw_size[1]),
    .blk_checksum(lane_blk_checksum[1]),
    .blk_frame_end(lane_blk_frame_end[1]),
    .rel_valid(lane_rel_valid[1]),
    .st_seq_error(lane_seq_error[1])
  );

  lfa_lane u_lane2 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .raw_valid(m2_raw_valid),
    .raw_ready(m2_raw_ready),
    .raw_data(m2_raw_data),
    .raw_bytes(m2_raw_bytes),
    .raw_last(m2_raw_last),
    .raw_frame_end(m2_raw_frame_end),
    .seq_valid(m2_seq_valid),
    .seq_ready(m2_seq_ready),
    .seq_data(m2_seq_data),
    .seq_last(m2_seq_last),
    .ingest_en(ingest_en),
    .rd_valid(lane_rd_valid[2]),
    .rd_copy(lane_rd_copy[2]),
    .rd_row(lane_rd_row[2]),
    .rd_data(lane_rd_data[2]),
    .blk_valid(lane_blk_valid[2]),
    .blk_tag(lane_blk_tag[2]),
    .blk_raw(lane_blk_raw[2]),
    .blk_start(lane_blk_start[2]),
    .blk_size(lane_blk_size[2]),
    .blk_raw_size(lane_blk_raw_size[2]),
    .blk_checksum(lane_blk_checksum[2]),
    .blk_frame_end(lane_blk_frame_end[2]),
    .rel_valid(lane_rel_valid[2]),
    .st_seq_error(lane_seq_error[2])
  );

  lfa_lane u_lane3 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .raw_valid(m3_raw_valid),
    .raw_ready(m3_raw_ready),
    .raw_data(m3_raw_data),
    .raw_bytes(m3_raw_bytes),
    .raw_last(m3_raw_last),
    .raw_frame_end(m3_raw_frame_end),
    .seq_valid(m3_seq_valid),
    .seq_ready(m3_seq_ready),
    .seq_data(m3_seq_data),
    .seq_last(m3_seq_last),
    .ingest_en(ingest_en),
    .rd_valid(lane_rd_valid[3]),
    .rd_copy(lane_rd_copy[3]),
    .rd_row(lane_rd_row[3]),
    .rd_data(lane_rd_data[3]),
    .blk_valid(lane_blk_valid[3]),
    .blk_tag(lane_blk_tag[3]),
    .blk_raw(lane_blk_raw[3]),
    .blk_start(lane_blk_start[3]),
    .blk_size(lane_blk_size[3]),
    .blk_raw_size(lane_blk_raw_size[3]),
    .blk_checksum(lane_blk_checksum[3]),
    .blk_frame_end(lane_blk_frame_end[3]),
    .rel_valid(lane_rel_valid[3]),
    .st_seq_error(lane_seq_error[3])
  );

  // packer
  lfa_packer u_packer (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[PACKER_SCAN_BASE +: PACKER_SCAN_CHAINS]),
    .scan_out(scan_out[PACKER_SCAN_BASE +: PACKER_SCAN_CHAINS]),
    .l0_rd_valid(lane_rd_valid[0]),
    .l0_rd_copy(lane_rd_copy[0]),
    .l0_rd_row(lane_rd_row[0]),
    .l0_rd_data(lane_rd_data[0]),
    .l0_blk_valid(lane_blk_valid[0]),
    .l0_blk_tag(lane_blk_tag[0]),
    .l0_blk_raw(lane_blk_raw[0]),
    .l0_blk_start(lane_blk_start[0]),
    .l0_blk_size(lane_blk_size[0]),
    .l0_blk_checksum(lane_blk_checksum[0]),
    .l0_rel_valid(lane_rel_valid[0]),
    .l1_rd_valid(lane_rd_valid[1]),
    .l1_rd_copy(lane_rd_copy[1]),
    .l1_rd_row(lane_rd_row[1]),
    .l1_rd_data(lane_rd_data[1]),
    .l1_blk_valid(lane_blk_valid[1]),
    .l1_blk_tag(lane_blk_tag[1]),
    .l1_blk_raw(lane_blk_raw[1]),
    .l1_blk_start(lane_blk_start[1]),
    .l1_blk_size(lane_blk_size[1]),
    .l1_blk_checksum(lane_blk_checksum[1]),
    .l1_rel_valid(lane_rel_valid[1]),
    .l2_rd_valid(lane_rd_valid[2]),
    .l2_rd_copy(lane_rd_copy[2]),
    .l2_rd_row(lane_rd_row[2]),
    .l2_rd_data(lane_rd_data[2]),
    .l2_blk_valid(lane_blk_valid[2]),
    .l2_blk_tag(lane_blk_tag[2]),
    .l2_blk_raw(lane_blk_raw[2]),
    .l2_blk_start(lane_blk_start[2]),
    .l2_blk_size(lane_blk_size[2]),
    .l2_blk_checksum(lane_blk_checksum[2]),
    .l2_rel_valid(lane_rel_valid[2]),
    .l3_rd_valid(lane_rd_valid[3]),
    .l3_rd_copy(lane_rd_copy[3]),
    .l3_rd_row(lane_rd_row[3]),
    .l3_rd_data(lane_rd_data[3]),
    .l3_blk_valid(lane_blk_valid[3]),
    .l3_blk_tag(lane_blk_tag[3]),
    .l3_blk_raw(lane_blk_raw[3]),
    .l3_blk_start(lane_blk_start[3]),
    .l3_blk_size(lane_blk_size[3]),
    .l3_blk_checksum(lane_blk_checksum[3]),
    .l3_rel_valid(lane_rel_valid[3]),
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

  // top chains are stitched by the flow
  assign scan_out[ALL_SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

  // sequencer and header
  logic checksum_ready;
  logic frame_start;

  lfa_sequencer u_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .lane_blk_valid(lane_blk_valid),
    .lane_blk_tag(lane_blk_tag),
    .lane_blk_frame_end(lane_blk_frame_end),
    .lane_blk_raw_size(lane_blk_raw_size),
    .checksum_ready(checksum_ready),
    .frame_start(frame_start),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_lane(cmd_lane),
    .cmd_credit(cmd_credit)
  );

  logic core_dict_enable;
  logic [1:0] core_block_max;
  logic [31:0] core_dict_id;
  logic config_load;

  lfa_header u_header (
    .clk(clk),
    .reset_n(core_reset_n),
    .dict_enable(core_dict_enable),
    .block_max(core_block_max),
    .dict_id(core_dict_id),
    .config_load(config_load),
    .frame_start(frame_start),
    .checksum_ready(checksum_ready),
    .header_len(cmd_len),
    .header_bytes(cmd_header)
  );

  // egress
  logic frame_done;

  lfa_egress u_egress (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_credit(out_credit),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_bytes(eg_bytes),
    .eg_last(eg_last),
    .eg_ready(eg_ready),
    .frame_done(frame_done)
  );

  // APB registers and the two crossings
  logic apb_dict_enable;
  logic [1:0] apb_block_max;
  logic [31:0] apb_dict_id;
  logic apb_config_written;
  logic apb_config_busy;
  logic snapshot_valid;
  logic [NUM_LANES-1:0] snapshot_errors;
  logic [31:0] snapshot_frames;

  lfa_apb u_apb (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .dict_enable(apb_dict_enable),
    .block_max(apb_block_max),
    .dict_id(apb_dict_id),
    .config_written(apb_config_written),
    .config_busy(apb_config_busy),
    .snapshot_valid(snapshot_valid),
    .snapshot_errors(snapshot_errors),
    .snapshot_frames(snapshot_frames)
  );

  lfa_cfg_cdc u_cfg_cdc (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .apb_dict_enable(apb_dict_enable),
    .apb_block_max(apb_block_max),
    .apb_dict_id(apb_dict_id),
    .apb_config_written(apb_config_written),
    .apb_config_busy(apb_config_busy),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .dict_enable(core_dict_enable),
    .block_max(core_block_max),
    .dict_id(core_dict_id),
    .config_load(config_load),
    .ingest_en(ingest_en)
  );

  lfa_status_cdc u_status_cdc (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .lane_seq_error(lane_seq_error),
    .frame_done(frame_done),
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .snapshot_valid(snapshot_valid),
    .snapshot_errors(snapshot_errors),
    .snapshot_frames(snapshot_frames)
  );

endmodule
