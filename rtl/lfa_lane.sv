// Lane partition: matcher front end, two hashes, block slots and the SRAM bank
module lfa_lane
  import lfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // matcher
  input  logic                        raw_valid,
  output logic                        raw_ready,
  input  logic [63:0]                 raw_data,
  input  logic [3:0]                  raw_bytes,
  input  logic                        raw_last,
  input  logic                        raw_frame_end,
  input  logic                        seq_valid,
  output logic                        seq_ready,
  input  logic [47:0]                 seq_data,
  input  logic                        seq_last,
  input  logic                        ingest_en,

  // packer read port
  input  logic                        rd_valid,
  input  logic                        rd_copy,
  input  logic [7:0]                  rd_row,
  output logic [255:0]                rd_data,

  // descriptor and release
  output logic                        blk_valid,
  output logic                        blk_tag,
  output logic                        blk_raw,
  output logic [7:0]                  blk_start,
  output logic [12:0]                 blk_size,
  output logic [12:0]                 blk_raw_size,
  output logic [31:0]                 blk_checksum,
  output logic                        blk_frame_end,
  input  logic                        rel_valid,

  output logic                        st_seq_error
);

  // The flow stitches the scan chains into these ports.
  assign scan_out = '0;

  // edge registers
  logic reset_n;
  logic ingest_enable;
  logic release_valid;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingest_enable <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      ingest_enable <= ingest_en;
      release_valid <= rel_valid;
    end
  end

  // front end
  logic         raw_row_valid;
  logic         raw_row_ready;
  logic [255:0] raw_row_data;
  logic [5:0]   raw_row_bytes;
  logic         raw_row_last;
  logic         enc_row_valid;
  logic         enc_row_ready;
  logic [255:0] enc_row_data;
  logic [5:0]   enc_row_bytes;
  logic         enc_row_last;
  logic         end_valid;
  logic         end_ready;
  logic [12:0]  end_raw_size;
  logic [12:0]  end_enc_size;
  logic         end_store_raw;
  logic         end_frame_end;
  logic         end_error;

  lfa_lane_front u_front (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .raw_data(raw_data),
    .raw_bytes(raw_bytes),
    .raw_last(raw_last),
    .raw_frame_end(raw_frame_end),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_data(seq_data),
    .seq_last(seq_last),
    .ingest_en(ingest_enable),
    .raw_row_valid(raw_row_valid),
    .raw_row_ready(raw_row_ready),
    .raw_row_data(raw_row_data),
    .raw_row_bytes(raw_row_bytes),
    .raw_row_last(raw_row_last),
    .enc_row_valid(enc_row_valid),
    .enc_row_ready(enc_row_ready),
    .enc_row_data(enc_row_data),
    .enc_row_bytes(enc_row_bytes),
    .enc_row_last(enc_row_last),
    .end_valid(end_valid),
    .end_ready(end_ready),
    .end_raw_size(end_raw_size),
    .end_enc_size(end_enc_size),
    .end_store_raw(end_store_raw),
    .end_frame_end(end_frame_end),
    .end_error(end_error)
  );

  // slots
  logic [1:0]        row_valid;
  logic [1:0]        row_ready;
  logic [1:0]        row_push;
  logic [1:0]        row_last;
  logic [1:0]        row_allow;
  logic [1:0][7:0]   row_ring;
  logic [1:0]        row_first;
  logic [1:0]        fill_index;
  logic              bank_written;
  logic [1:0]        result_valid;
  logic [1:0][31:0]  result_hash;
  logic [1:0][1:0]   result_index;

  assign row_valid = {enc_row_valid, raw_row_valid};
  assign row_last = {enc_row_last, raw_row_last};
  assign raw_row_ready = row_ready[0];
  assign enc_row_ready = row_ready[1];
  assign row_push = row_valid & row_ready;

  lfa_slots u_slots (
    .clk(clk),
    .rst_n(reset_n),
    .push(row_push),
    .encoded_last(enc_row_last),
    .allow(row_allow),
    .ring(row_ring),
    .first(row_first),
    .fill_index(fill_index),
    .end_valid(end_valid),
    .end_ready(end_ready),
    .end_raw_size(end_raw_size),
    .end_enc_size(end_enc_size),
    .end_store_raw(end_store_raw),
    .end_frame_end(end_frame_end),
    .end_error(end_error),
    .bank_written(bank_written),
    .result_valid(result_valid),
    .result_hash(result_hash),
    .result_index(result_index),
    .rel_valid(release_valid),
    .blk_valid(blk_valid),
    .blk_tag(blk_tag),
    .blk_raw(blk_raw),
    .blk_start(blk_start),
    .blk_size(blk_size),
    .blk_raw_size(blk_raw_size),
    .blk_checksum(blk_checksum),
    .blk_frame_end(blk_frame_end),
    .st_seq_error(st_seq_error)
  );

  // bank
  logic [1:0]        hash_valid;
  logic [1:0]        hash_ready;
  logic [1:0][255:0] hash_data;
  logic [1:0][5:0]   hash_bytes;
  logic [1:0]        hash_first;
  logic [1:0]        hash_last;
  logic [1:0][1:0]   hash_index;

  lfa_bank u_bank (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_copy(rd_copy),
    .rd_row(rd_row),
    .rd_data(rd_data),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_allow(row_allow),
    .row_data({enc_row_data, raw_row_data}),
    .row_bytes({enc_row_bytes, raw_row_bytes}),
    .row_first(row_first),
    .row_last(row_last),
    .row_index({fill_index, fill_index}),
    .row_ring(row_ring),
    .hash_valid(hash_valid),
    .hash_ready(hash_ready),
    .hash_data(hash_data),
    .hash_bytes(hash_bytes),
    .hash_first(hash_first),
    .hash_last(hash_last),
    .hash_index(hash_index),
    .written(bank_written)
  );

  // checksums of the raw and the encoded copy
  for (genvar c = 0; c < 2; c++) begin : g_hash
    lfa_xxhash u_xxhash (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .row_valid(hash_valid[c]),
      .row_ready(hash_ready[c]),
      .row_data(hash_data[c]),
      .row_bytes(hash_bytes[c]),
      .row_first(hash_first[c]),
      .row_last(hash_last[c]),
      .row_index(hash_index[c]),
      .result_valid(result_valid[c]),
      .result_hash(result_hash[c]),
      .result_index(result_index[c])
    );
  end

endmodule
