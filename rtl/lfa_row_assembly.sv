// Row assembly and block end. Each encoder chunk is rotated to its fill offset in five steps and written into
// a ring of four 32-byte rows, where the bytes past the row's end go into the next row. Raw rows come
// finished from the queue and only get their unused bytes cleared. After a block's last raw row and its last
// encoded row, both row streams wait until the block's end record has been taken.
module lfa_row_assembly
  import lfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         queue_row_valid,
  input  logic [255:0] queue_row_data,
  input  logic [5:0]   queue_row_bytes,
  input  logic         queue_row_last,
  output logic         queue_row_pop,

  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic [4:0]   chunk_fill,
  input  logic         chunk_spill,
  input  logic         chunk_end,
  input  logic         chunk_over,
  input  logic [12:0]  chunk_total,
  output logic         chunk_ready,

  input  logic         verdict_valid,
  input  logic         verdict_error,
  input  logic [12:0]  verdict_raw_size,
  input  logic         verdict_frame_end,
  output logic         verdict_pop,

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

  localparam int ROWS = 4;

  // rotate the chunk to its fill offset
  logic [255:0] rotate_16;
  logic [255:0] rotate_8;
  logic [255:0] rotate_4;
  logic [255:0] rotate_2;
  logic [255:0] placed;

  assign rotate_16 = chunk_fill[4] ? {chunk_data, 128'd0} : {128'd0, chunk_data};
  assign rotate_8 = chunk_fill[3] ? {rotate_16[191:0], rotate_16[255:192]} : rotate_16;
  assign rotate_4 = chunk_fill[2] ? {rotate_8[223:0], rotate_8[255:224]} : rotate_8;
  assign rotate_2 = chunk_fill[1] ? {rotate_4[239:0], rotate_4[255:240]} : rotate_4;
  assign placed = chunk_fill[0] ? {rotate_2[247:0], rotate_2[255:248]} : rotate_2;

  // byte masks for the filling row and the row after it
  logic [4:0]  fill_end;
  logic [31:0] current_mask;
  logic [31:0] next_mask;

  assign fill_end = chunk_fill + chunk_bytes;

  always_comb begin
    for (int place = 0; place < 32; place++) begin
      current_mask[place] = 5'(place) >= chunk_fill && (chunk_spill || 5'(place) < fill_end);
      next_mask[place] = chunk_spill && 5'(place) < fill_end;
    end
  end

  // ring control
  logic [ROWS-1:0] row_complete;
  logic [ROWS-1:0] row_last;
  logic [5:0]      row_bytes [ROWS];
  logic [1:0]      write_row;
  logic [1:0]      spill_row;
  logic [1:0]      read_row;
  logic [2:0]      complete_count;
  logic            boundary_valid;
  logic [2:0]      rows_before;
  logic            discard;
  logic            write;
  logic            close_full;
  logic            close_partial;
  logic [1:0]      partial_row;
  logic            end_gate;
  logic            ring_gate;
  logic            accept;
  logic            enc_take;
  logic [2:0]      complete_count_next;
  logic            room_one;
  logic            room_two;

  // A block that will be stored raw gets no more rows, and a chunk past the 4096-byte limit is dropped.
  assign discard = chunk_over || (chunk_end && verdict_error);
  assign write = chunk_bytes != 5'd0 && !discard;
  assign close_full = !discard && chunk_spill;
  assign close_partial = !discard && chunk_end && fill_end != 5'd0;
  assign spill_row = write_row + 2'd1;
  assign partial_row = chunk_spill ? spill_row : write_row;

  // Completed rows always sit just behind the write row, so the count alone tells whether the write row
  // and the one after it are free. A block's last chunk can be taken in the cycle that the block before
  // hands over its end record.
  assign end_gate = !chunk_end || (verdict_valid && (!boundary_valid || (end_valid && end_ready)));
  assign ring_gate = discard || ((!write || room_one) && (!chunk_spill || room_two));
  assign chunk_ready = end_gate && ring_gate;
  assign accept = chunk_valid && chunk_ready;
  assign verdict_pop = accept && chunk_end;

  assign enc_row_valid = row_complete[read_row] && !(boundary_valid && rows_before == 3'd0);
  assign enc_take = enc_row_valid && enc_row_ready;
  assign complete_count_next = complete_count + 3'(accept && close_full) + 3'(accept && close_partial) - 3'(enc_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_complete <= '0;
      write_row <= 2'd0;
      read_row <= 2'd0;
      complete_count <= 3'd0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      boundary_valid <= 1'b0;
      rows_before <= 3'd0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (accept && close_full && write_row == 2'(row)) begin
          row_complete[row] <= 1'b1;
        end else if (accept && close_partial && partial_row == 2'(row)) begin
          row_complete[row] <= 1'b1;
        end else if (enc_take && read_row == 2'(row)) begin
          row_complete[row] <= 1'b0;
        end
      end
      if (accept) begin
        write_row <= write_row + 2'(close_full) + 2'(close_partial);
      end
      if (enc_take) begin
        read_row <= read_row + 2'd1;
      end
      complete_count <= complete_count_next;
      room_one <= complete_count_next <= 3'(ROWS - 1);
      room_two <= complete_count_next <= 3'(ROWS - 2);

      if (accept && chunk_end) begin
        boundary_valid <= 1'b1;
        rows_before <= complete_count_next;
      end else if (end_valid && end_ready) begin
        boundary_valid <= 1'b0;
      end else if (enc_take && boundary_valid) begin
        rows_before <= rows_before - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (accept && close_full && write_row == 2'(row)) begin
        row_bytes[row] <= 6'd32;
        row_last[row] <= chunk_end && fill_end == 5'd0;
      end else if (accept && close_partial && partial_row == 2'(row)) begin
        row_bytes[row] <= {1'b0, fill_end};
        row_last[row] <= 1'b1;
      end
    end
  end

  // row storage, one clock gate per byte
  logic [255:0] row_data [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar place = 0; place < 32; place++) begin : g_byte
      logic       byte_clock;
      logic       byte_write;
      logic [7:0] stored;

      assign byte_write = accept && write && ((write_row == 2'(row) && current_mask[place]) ||
                                              (spill_row == 2'(row) && next_mask[place]));

      lfa_clock_gate u_byte_gate (
        .clk(clk),
        .enable(byte_write),
        .test_enable(scan_en),
        .gated_clk(byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        stored <= placed[8 * place +: 8];
      end

      assign row_data[row][8 * place +: 8] = stored;
    end
  end

  // encoded row output
  logic [255:0] enc_mask;
  logic [255:0] raw_mask;

  always_comb begin
    for (int place = 0; place < 32; place++) begin
      enc_mask[8 * place +: 8] = {8{6'(place) < enc_row_bytes}};
      raw_mask[8 * place +: 8] = {8{6'(place) < queue_row_bytes}};
    end
  end

  assign enc_row_bytes = row_bytes[read_row];
  assign enc_row_last = row_last[read_row];
  assign enc_row_data = row_data[read_row] & enc_mask;

  // raw row output
  logic raw_hold;

  assign raw_row_valid = queue_row_valid && !raw_hold;
  assign raw_row_data = queue_row_data & raw_mask;
  assign raw_row_bytes = queue_row_bytes;
  assign raw_row_last = queue_row_last;
  assign queue_row_pop = raw_row_valid && raw_row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_hold <= 1'b0;
    end else if (queue_row_pop && queue_row_last) begin
      raw_hold <= 1'b1;
    end else if (end_valid && end_ready) begin
      raw_hold <= 1'b0;
    end
  end

  // end record
  logic        status_abandon;
  logic [12:0] status_raw_size;
  logic [12:0] status_enc_size;

  always_ff @(posedge clk) begin
    if (accept && chunk_end) begin
      status_abandon <= discard;
      status_raw_size <= verdict_raw_size;
      status_enc_size <= chunk_total;
      end_frame_end <= verdict_frame_end;
      end_error <= verdict_error;
    end
  end

  assign end_valid = boundary_valid && rows_before == 3'd0 && raw_hold;
  assign end_raw_size = status_raw_size;
  assign end_enc_size = status_enc_size;
  assign end_store_raw = status_abandon || status_enc_size >= status_raw_size;

endmodule
