// Matcher ingest: a skid buffer on each matcher port and the raw byte queue behind the raw one.
// The queue is four raw rows (slots) of four 8-byte beats, so finished raw rows leave it as they are and
// the encoder reads its literals from any 16-byte window of it. A slot is written again only after its raw
// row has left and the encoder has moved past it. When a block's last beat is written, a block record
// (raw size, error, frame end, first slot of the next block) waits here until the encoder closes the block.
module lfa_ingest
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

  output logic         sequence_valid,
  output logic [47:0]  sequence_data,
  output logic         sequence_last,
  input  logic         sequence_pop,

  output logic         queue_row_valid,
  output logic [255:0] queue_row_data,
  output logic [5:0]   queue_row_bytes,
  output logic         queue_row_last,
  input  logic         queue_row_pop,

  input  logic [3:0]   window_beat,
  output logic [127:0] window_data,
  input  logic [9:0]   encoder_slot,

  output logic         record_valid,
  output logic [12:0]  record_size,
  output logic         record_error,
  output logic         record_frame_end,
  output logic [9:0]   record_next_slot,
  input  logic         record_pop,
  output logic [12:0]  written_current,
  output logic [12:0]  written_next
);

  localparam int SLOTS = 4;
  localparam int BEATS = 16;
  localparam logic [12:0] BLOCK_LIMIT = 13'(BLOCK_BYTES);

  // raw skid buffer
  logic        raw_head_valid;
  logic [63:0] raw_head_data;
  logic [3:0]  raw_head_bytes;
  logic        raw_head_last;
  logic        raw_head_frame_end;
  logic        raw_spare_valid;
  logic [63:0] raw_spare_data;
  logic [3:0]  raw_spare_bytes;
  logic        raw_spare_last;
  logic        raw_spare_frame_end;
  logic        raw_take;
  logic        raw_head_free;
  logic        raw_head_pop;
  logic        raw_spare_valid_next;

  assign raw_take = raw_valid && raw_ready;
  assign raw_head_free = !raw_head_valid || raw_head_pop;
  assign raw_spare_valid_next = !raw_head_free && (raw_spare_valid || raw_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_head_valid <= 1'b0;
      raw_spare_valid <= 1'b0;
      raw_ready <= 1'b0;
    end else begin
      if (raw_head_free) begin
        raw_head_valid <= raw_spare_valid || raw_take;
      end
      raw_spare_valid <= raw_spare_valid_next;
      raw_ready <= ingest_en && !raw_spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_head_free) begin
      raw_head_data <= raw_spare_valid ? raw_spare_data : raw_data;
      raw_head_bytes <= raw_spare_valid ? raw_spare_bytes : raw_bytes;
      raw_head_last <= raw_spare_valid ? raw_spare_last : raw_last;
      raw_head_frame_end <= raw_spare_valid ? raw_spare_frame_end : raw_frame_end;
    end
    if (raw_take && !raw_head_free) begin
      raw_spare_data <= raw_data;
      raw_spare_bytes <= raw_bytes;
      raw_spare_last <= raw_last;
      raw_spare_frame_end <= raw_frame_end;
    end
  end

  // sequence skid buffer
  logic        seq_head_valid;
  logic [47:0] seq_head_data;
  logic        seq_head_last;
  logic        seq_spare_valid;
  logic [47:0] seq_spare_data;
  logic        seq_spare_last;
  logic        seq_take;
  logic        seq_head_free;
  logic        seq_spare_valid_next;

  assign seq_take = seq_valid && seq_ready;
  assign seq_head_free = !seq_head_valid || sequence_pop;
  assign seq_spare_valid_next = !seq_head_free && (seq_spare_valid || seq_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_head_valid <= 1'b0;
      seq_spare_valid <= 1'b0;
      seq_ready <= 1'b0;
    end else begin
      if (seq_head_free) begin
        seq_head_valid <= seq_spare_valid || seq_take;
      end
      seq_spare_valid <= seq_spare_valid_next;
      seq_ready <= ingest_en && !seq_spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_head_free) begin
      seq_head_data <= seq_spare_valid ? seq_spare_data : seq_data;
      seq_head_last <= seq_spare_valid ? seq_spare_last : seq_last;
    end
    if (seq_take && !seq_head_free) begin
      seq_spare_data <= seq_data;
      seq_spare_last <= seq_last;
    end
  end

  assign sequence_valid = seq_head_valid;
  assign sequence_data = seq_head_data;
  assign sequence_last = seq_head_last;

  // beat size and checks
  logic       beat_short;
  logic [3:0] beat_count;
  logic       beat_error;

  // A beat outside the rules still counts 8 bytes, so every block keeps its beats at 8-byte steps and at
  // least one byte. The block is then stored raw with its error bit set.
  assign beat_short = raw_head_last && raw_head_bytes != 4'd0 && raw_head_bytes < 4'd8;
  assign beat_count = beat_short ? raw_head_bytes : 4'd8;
  assign beat_error = raw_head_last ? (raw_head_bytes == 4'd0 || raw_head_bytes > 4'd8) : (raw_head_bytes != 4'd8);

  // writer
  logic [9:0]  write_slot;
  logic [1:0]  write_lane;
  logic [12:0] write_position;
  logic        write_error;
  logic        dropping;
  logic [1:0]  record_count;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_last;
  logic [5:0]  slot_bytes [SLOTS];
  logic [1:0]  read_slot;
  logic [9:0]  encoder_distance;
  logic        slot_open;
  logic        beat_write;
  logic [12:0] position_after;
  logic        block_full;
  logic        block_close;
  logic        slot_close;
  logic        record_push;
  logic [12:0] push_size;
  logic        push_error;
  logic [9:0]  push_next_slot;
  logic [5:0]  close_bytes;

  assign encoder_distance = write_slot - encoder_slot;
  assign slot_open = !slot_full[write_slot[1:0]] && encoder_distance < 10'd4 && record_count != 2'd2;
  assign raw_head_pop = raw_head_valid && (dropping || slot_open);
  assign beat_write = raw_head_valid && !dropping && slot_open;
  assign position_after = write_position + 13'(beat_count);
  assign block_full = position_after == BLOCK_LIMIT;
  assign block_close = beat_write && (raw_head_last || block_full);
  assign slot_close = beat_write && (raw_head_last || block_full || write_lane == 2'd3);
  assign record_push = raw_head_pop && raw_head_last;
  assign close_bytes = {write_lane, 3'b000} + 6'(beat_count);

  // A block that reaches 4096 bytes without raw_last is closed there, and its record waits for raw_last,
  // which gives the frame end. The beats up to raw_last are taken and dropped.
  assign push_size = dropping ? BLOCK_LIMIT : position_after;
  assign push_error = dropping || write_error || beat_error;
  assign push_next_slot = dropping ? write_slot : write_slot + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 10'd0;
      write_lane <= 2'd0;
      write_position <= 13'd0;
      write_error <= 1'b0;
      dropping <= 1'b0;
      slot_full <= '0;
      read_slot <= 2'd0;
    end else begin
      if (beat_write) begin
        write_lane <= slot_close ? 2'd0 : write_lane + 2'd1;
      end
      if (slot_close) begin
        write_slot <= write_slot + 10'd1;
      end

      if (record_push) begin
        write_position <= 13'd0;
        write_error <= 1'b0;
        dropping <= 1'b0;
      end else if (beat_write) begin
        write_position <= position_after;
        write_error <= write_error || beat_error;
        dropping <= block_full;
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_close && write_slot[1:0] == 2'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (queue_row_pop && read_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
      if (queue_row_pop) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_close) begin
      slot_last[write_slot[1:0]] <= block_close;
      slot_bytes[write_slot[1:0]] <= block_close ? close_bytes : 6'd32;
    end
  end

  // beat storage, one clock gate per beat
  logic [63:0] beat_data [BEATS];

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic        beat_clock;
    logic [63:0] stored;

    lfa_clock_gate u_beat_gate (
      .clk(clk),
      .enable(beat_write && {write_slot[1:0], write_lane} == 4'(beat)),
      .test_enable(scan_en),
      .gated_clk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored <= raw_head_data;
    end

    assign beat_data[beat] = stored;
  end

  // raw row and encoder window reads
  assign queue_row_valid = slot_full[read_slot];
  assign queue_row_data = {beat_data[{read_slot, 2'd3}], beat_data[{read_slot, 2'd2}],
                           beat_data[{read_slot, 2'd1}], beat_data[{read_slot, 2'd0}]};
  assign queue_row_bytes = slot_bytes[read_slot];
  assign queue_row_last = slot_last[read_slot];
  assign window_data = {beat_data[window_beat + 4'd1], beat_data[window_beat]};

  // block records
  logic [12:0] record_size_second;
  logic        record_error_second;
  logic        record_frame_end_second;
  logic [9:0]  record_next_slot_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 2'd0;
    end else begin
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      record_size <= record_size_second;
      record_error <= record_error_second;
      record_frame_end <= record_frame_end_second;
      record_next_slot <= record_next_slot_second;
    end
    if (record_push && (record_count == 2'd0 || (record_count == 2'd1 && record_pop))) begin
      record_size <= push_size;
      record_error <= push_error;
      record_frame_end <= raw_head_frame_end;
      record_next_slot <= push_next_slot;
    end
    if (record_push && (record_count == 2'd1 || record_count == 2'd2)) begin
      record_size_second <= push_size;
      record_error_second <= push_error;
      record_frame_end_second <= raw_head_frame_end;
      record_next_slot_second <= push_next_slot;
    end
  end

  // bytes written of the encoder's block and of the one after it
  assign record_valid = record_count != 2'd0;
  assign written_current = record_valid ? record_size : write_position;
  assign written_next = record_count == 2'd2 ? record_size_second : (record_count == 2'd1 ? write_position : 13'd0);

endmodule
