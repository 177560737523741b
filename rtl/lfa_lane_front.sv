// Lane front end: matcher ingest, sequence checks, encoder and row assembly
module lfa_lane_front
  import lfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ingest_en,

  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [63:0]  raw_data,
  input  logic [3:0]   raw_bytes,
  input  logic         raw_last,
  input  logic         raw_frame_end,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [47:0]  seq_data,
  input  logic         seq_last,

  output logic         raw_row_valid,
  input  logic         raw_row_ready,
  output logic [255:0] raw_row_data,
  output logic [5:0]   raw_row_bytes,
  output logic         raw_row_last,

  output logic         enc_row_valid,
  input  logic         enc_row_ready,
  output logic [255:0] enc_row_data,
  output logic [5:0]   enc_row_bytes,
  output logic         enc_row_last,

  output logic         end_valid,
  input  logic         end_ready,
  output logic [12:0]  end_raw_size,
  output logic [12:0]  end_enc_size,
  output logic         end_store_raw,
  output logic         end_frame_end,
  output logic         end_error
);

  // ingest to sequence checks
  logic        sequence_valid;
  logic [47:0] sequence_data;
  logic        sequence_last;
  logic        sequence_pop;

  // raw byte queue
  logic         queue_row_valid;
  logic [255:0] queue_row_data;
  logic [5:0]   queue_row_bytes;
  logic         queue_row_last;
  logic         queue_row_pop;
  logic [3:0]   window_beat;
  logic [127:0] window_data;
  logic [9:0]   encoder_slot;
  logic         record_valid;
  logic [12:0]  record_size;
  logic         record_error;
  logic         record_frame_end;
  logic [9:0]   record_next_slot;
  logic         record_pop;
  logic [12:0]  written_current;
  logic [12:0]  written_next;

  // decoded sequences
  logic        decoded_valid;
  logic        decoded_last;
  logic        decoded_error;
  logic [12:0] decoded_start;
  logic [12:0] decoded_literal_end;
  logic [12:0] decoded_end;
  logic [12:0] decoded_need;
  logic [12:0] decoded_literals;
  logic [7:0]  decoded_token;
  logic [4:0]  decoded_literal_runs;
  logic [7:0]  decoded_literal_rest;
  logic [15:0] decoded_offset;
  logic [4:0]  decoded_match_runs;
  logic [7:0]  decoded_match_rest;
  logic [4:0]  decoded_head_bytes;
  logic [4:0]  decoded_tail_bytes;
  logic        decoded_pop;

  // chunks and verdicts
  logic         chunk_valid;
  logic [127:0] chunk_data;
  logic [4:0]   chunk_bytes;
  logic [4:0]   chunk_fill;
  logic         chunk_spill;
  logic         chunk_end;
  logic         chunk_over;
  logic [12:0]  chunk_total;
  logic         chunk_ready;
  logic         verdict_valid;
  logic         verdict_error;
  logic [12:0]  verdict_raw_size;
  logic         verdict_frame_end;
  logic         verdict_pop;

  lfa_ingest u_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ingest_en(ingest_en),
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
    .sequence_valid(sequence_valid),
    .sequence_data(sequence_data),
    .sequence_last(sequence_last),
    .sequence_pop(sequence_pop),
    .queue_row_valid(queue_row_valid),
    .queue_row_data(queue_row_data),
    .queue_row_bytes(queue_row_bytes),
    .queue_row_last(queue_row_last),
    .queue_row_pop(queue_row_pop),
    .window_beat(window_beat),
    .window_data(window_data),
    .encoder_slot(encoder_slot),
    .record_valid(record_valid),
    .record_size(record_size),
    .record_error(record_error),
    .record_frame_end(record_frame_end),
    .record_next_slot(record_next_slot),
    .record_pop(record_pop),
    .written_current(written_current),
    .written_next(written_next)
  );

  lfa_seq_check u_seq_check (
    .clk(clk),
    .rst_n(rst_n),
    .sequence_valid(sequence_valid),
    .sequence_data(sequence_data),
    .sequence_last(sequence_last),
    .sequence_pop(sequence_pop),
    .decoded_valid(decoded_valid),
    .decoded_last(decoded_last),
    .decoded_error(decoded_error),
    .decoded_start(decoded_start),
    .decoded_literal_end(decoded_literal_end),
    .decoded_end(decoded_end),
    .decoded_need(decoded_need),
    .decoded_literals(decoded_literals),
    .decoded_token(decoded_token),
    .decoded_literal_runs(decoded_literal_runs),
    .decoded_literal_rest(decoded_literal_rest),
    .decoded_offset(decoded_offset),
    .decoded_match_runs(decoded_match_runs),
    .decoded_match_rest(decoded_match_rest),
    .decoded_head_bytes(decoded_head_bytes),
    .decoded_tail_bytes(decoded_tail_bytes),
    .decoded_pop(decoded_pop)
  );

  lfa_encoder u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .decoded_valid(decoded_valid),
    .decoded_last(decoded_last),
    .decoded_error(decoded_error),
    .decoded_start(decoded_start),
    .decoded_literal_end(decoded_literal_end),
    .decoded_end(decoded_end),
    .decoded_need(decoded_need),
    .decoded_literals(decoded_literals),
    .decoded_token(decoded_token),
    .decoded_literal_runs(decoded_literal_runs),
    .decoded_literal_rest(decoded_literal_rest),
    .decoded_offset(decoded_offset),
    .decoded_match_runs(decoded_match_runs),
    .decoded_match_rest(decoded_match_rest),
    .decoded_head_bytes(decoded_head_bytes),
    .decoded_tail_bytes(decoded_tail_bytes),
    .decoded_pop(decoded_pop),
    .window_beat(window_beat),
    .window_data(window_data),
    .encoder_slot(encoder_slot),
    .record_valid(record_valid),
    .record_size(record_size),
    .record_error(record_error),
    .record_frame_end(record_frame_end),
    .record_next_slot(record_next_slot),
    .record_pop(record_pop),
    .written_current(written_current),
    .written_next(written_next),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_bytes(chunk_bytes),
    .chunk_fill(chunk_fill),
    .chunk_spill(chunk_spill),
    .chunk_end(chunk_end),
    .chunk_over(chunk_over),
    .chunk_total(chunk_total),
    .chunk_ready(chunk_ready),
    .verdict_valid(verdict_valid),
    .verdict_error(verdict_error),
    .verdict_raw_size(verdict_raw_size),
    .verdict_frame_end(verdict_frame_end),
    .verdict_pop(verdict_pop)
  );

  lfa_row_assembly u_row_assembly (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .queue_row_valid(queue_row_valid),
    .queue_row_data(queue_row_data),
    .queue_row_bytes(queue_row_bytes),
    .queue_row_last(queue_row_last),
    .queue_row_pop(queue_row_pop),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_bytes(chunk_bytes),
    .chunk_fill(chunk_fill),
    .chunk_spill(chunk_spill),
    .chunk_end(chunk_end),
    .chunk_over(chunk_over),
    .chunk_total(chunk_total),
    .chunk_ready(chunk_ready),
    .verdict_valid(verdict_valid),
    .verdict_error(verdict_error),
    .verdict_raw_size(verdict_raw_size),
    .verdict_frame_end(verdict_frame_end),
    .verdict_pop(verdict_pop),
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

endmodule
