// Packer partition: reads finished blocks from the four lanes in frame order and packs them, with the
// inserted size, checksum, header and end mark fields, into 32-byte egress words. The scheduler issues one
// funnel input per cycle, a row read or a field, and the field travels beside the read for the seven edges
// until the crossbar output register. Every port is registered here, and reset reaches the logic through one
// edge register.
module lfa_packer
  import lfa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [PACKER_SCAN_CHAINS-1:0] scan_in,
  output logic [PACKER_SCAN_CHAINS-1:0] scan_out,

  output logic l0_rd_valid,
  output logic l0_rd_copy,
  output logic [7:0] l0_rd_row,
  input  logic [255:0] l0_rd_data,
  input  logic l0_blk_valid,
  input  logic l0_blk_tag,
  input  logic l0_blk_raw,
  input  logic [7:0] l0_blk_start,
  input  logic [12:0] l0_blk_size,
  input  logic [31:0] l0_blk_checksum,
  output logic l0_rel_valid,

  output logic l1_rd_valid,
  output logic l1_rd_copy,
  output logic [7:0] l1_rd_row,
  input  logic [255:0] l1_rd_data,
  input  logic l1_blk_valid,
  input  logic l1_blk_tag,
  input  logic l1_blk_raw,
  input  logic [7:0] l1_blk_start,
  input  logic [12:0] l1_blk_size,
  input  logic [31:0] l1_blk_checksum,
  output logic l1_rel_valid,

  output logic l2_rd_valid,
  output logic l2_rd_copy,
  output logic [7:0] l2_rd_row,
  input  logic [255:0] l2_rd_data,
  input  logic l2_blk_valid,
  input  logic l2_blk_tag,
  input  logic l2_blk_raw,
  input  logic [7:0] l2_blk_start,
  input  logic [12:0] l2_blk_size,
  input  logic [31:0] l2_blk_checksum,
  output logic l2_rel_valid,

  output logic l3_rd_valid,
  output logic l3_rd_copy,
  output logic [7:0] l3_rd_row,
  input  logic [255:0] l3_rd_data,
  input  logic l3_blk_valid,
  input  logic l3_blk_tag,
  input  logic l3_blk_raw,
  input  logic [7:0] l3_blk_start,
  input  logic [12:0] l3_blk_size,
  input  logic [31:0] l3_blk_checksum,
  output logic l3_rel_valid,

  input  logic cmd_valid,
  input  logic [1:0] cmd_kind,
  input  logic [1:0] cmd_lane,
  input  logic [3:0] cmd_len,
  input  logic [87:0] cmd_header,
  output logic cmd_credit,

  output logic out_valid,
  output logic [255:0] out_data,
  output logic [5:0] out_bytes,
  output logic out_last,
  input  logic out_credit
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // reset edge register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // descriptor edge registers
  logic [NUM_LANES-1:0] blk_valid_q;
  logic [NUM_LANES-1:0] blk_tag_q;
  logic [NUM_LANES-1:0] blk_raw_q;
  logic [NUM_LANES-1:0][7:0] blk_start_q;
  logic [NUM_LANES-1:0][12:0] blk_size_q;
  logic [NUM_LANES-1:0][31:0] blk_checksum_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blk_valid_q <= '0;
      blk_tag_q <= '0;
    end else begin
      blk_valid_q <= {l3_blk_valid, l2_blk_valid, l1_blk_valid, l0_blk_valid};
      blk_tag_q <= {l3_blk_tag, l2_blk_tag, l1_blk_tag, l0_blk_tag};
    end
  end

  always_ff @(posedge clk) begin
    blk_raw_q <= {l3_blk_raw, l2_blk_raw, l1_blk_raw, l0_blk_raw};
    blk_start_q <= {l3_blk_start, l2_blk_start, l1_blk_start, l0_blk_start};
    blk_size_q <= {l3_blk_size, l2_blk_size, l1_blk_size, l0_blk_size};
    blk_checksum_q <= {l3_blk_checksum, l2_blk_checksum, l1_blk_checksum, l0_blk_checksum};
  end

  // read data edge registers (edge 6)
  logic [NUM_LANES-1:0][255:0] rd_data_q;

  always_ff @(posedge clk) begin
    rd_data_q <= {l3_rd_data, l2_rd_data, l1_rd_data, l0_rd_data};
  end

  // command edge registers
  logic cmd_valid_q;
  logic [1:0] cmd_kind_q;
  logic [1:0] cmd_lane_q;
  logic [3:0] cmd_len_q;
  logic [87:0] cmd_header_q;
  logic header_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind_q <= cmd_kind;
    cmd_lane_q <= cmd_lane;
    cmd_len_q <= cmd_len;
  end

  lfa_clock_gate u_header_gate (
    .clk(clk),
    .enable(cmd_valid),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    cmd_header_q <= cmd_header;
  end

  // egress credit edge register
  logic out_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_credit_q <= 1'b0;
    end else begin
      out_credit_q <= out_credit;
    end
  end

  // scheduler
  logic [NUM_LANES-1:0] rd_valid;
  logic [NUM_LANES-1:0] rd_copy;
  logic [NUM_LANES-1:0][7:0] rd_row;
  logic [NUM_LANES-1:0] rel_valid;
  logic issue_valid;
  logic [NUM_LANES-1:0] issue_lane;
  logic issue_field;
  logic [31:0] issue_data;
  logic [4:0] issue_fill;
  logic issue_emit;
  logic issue_last;
  logic [5:0] issue_bytes;

  lfa_pack_sched u_sched (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid_q),
    .cmd_kind(cmd_kind_q),
    .cmd_lane(cmd_lane_q),
    .cmd_len(cmd_len_q),
    .cmd_header(cmd_header_q),
    .cmd_credit(cmd_credit),
    .blk_valid(blk_valid_q),
    .blk_tag(blk_tag_q),
    .blk_raw(blk_raw_q),
    .blk_start(blk_start_q),
    .blk_size(blk_size_q),
    .blk_checksum(blk_checksum_q),
    .out_credit(out_credit_q),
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

  assign l0_rd_valid = rd_valid[0];
  assign l0_rd_copy = rd_copy[0];
  assign l0_rd_row = rd_row[0];
  assign l0_rel_valid = rel_valid[0];
  assign l1_rd_valid = rd_valid[1];
  assign l1_rd_copy = rd_copy[1];
  assign l1_rd_row = rd_row[1];
  assign l1_rel_valid = rel_valid[1];
  assign l2_rd_valid = rd_valid[2];
  assign l2_rd_copy = rd_copy[2];
  assign l2_rd_row = rd_row[2];
  assign l2_rel_valid = rel_valid[2];
  assign l3_rd_valid = rd_valid[3];
  assign l3_rd_copy = rd_copy[3];
  assign l3_rd_row = rd_row[3];
  assign l3_rel_valid = rel_valid[3];

  // side band through the read latency
  logic select_valid;
  logic [NUM_LANES-1:0] lane_select;
  logic field_select;
  logic [31:0] field_data;
  logic pack_valid;
  logic [4:0] pack_fill;
  logic pack_emit;
  logic pack_last;
  logic [5:0] pack_bytes;

  lfa_pack_sideband u_sideband (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_lane(issue_lane),
    .issue_field(issue_field),
    .issue_data(issue_data),
    .issue_fill(issue_fill),
    .issue_emit(issue_emit),
    .issue_last(issue_last),
    .issue_bytes(issue_bytes),
    .select_valid(select_valid),
    .lane_select(lane_select),
    .field_select(field_select),
    .field_data(field_data),
    .pack_valid(pack_valid),
    .pack_fill(pack_fill),
    .pack_emit(pack_emit),
    .pack_last(pack_last),
    .pack_bytes(pack_bytes)
  );

  // crossbar (edge 7)
  logic [255:0] crossbar_word;

  lfa_crossbar u_crossbar (
    .clk(clk),
    .scan_en(scan_en),
    .select_valid(select_valid),
    .lane_data(rd_data_q),
    .lane_select(lane_select),
    .field_select(field_select),
    .field_data(field_data),
    .word(crossbar_word)
  );

  // funnel and output register
  lfa_funnel u_funnel (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(pack_valid),
    .in_fill(pack_fill),
    .in_emit(pack_emit),
    .in_last(pack_last),
    .in_bytes(pack_bytes),
    .in_word(crossbar_word),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last)
  );

endmodule
