// Ring pointers and the descriptor queue of the lane's blocks.
// A descriptor is taken when the first row of a block arrives and is closed by the
// block's end record. It is READY once its rows are written and its checksums are
// final, and the oldest READY block is presented on the blk_* registers until the
// packer releases it, which frees that block's rows in both rings.
module lfa_slots
  import lfa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // rows pushed into the bank, indexed by copy (0 raw, 1 encoded)
  input  logic [1:0]       push,
  input  logic             encoded_last,
  output logic [1:0]       allow,
  output logic [1:0][7:0]  ring,
  output logic [1:0]       first,
  output logic [1:0]       fill_index,

  // end record
  input  logic             end_valid,
  output logic             end_ready,
  input  logic [12:0]      end_raw_size,
  input  logic [12:0]      end_enc_size,
  input  logic             end_store_raw,
  input  logic             end_frame_end,
  input  logic             end_error,
  input  logic             bank_written,

  // checksums
  input  logic [1:0]       result_valid,
  input  logic [1:0][31:0] result_hash,
  input  logic [1:0][1:0]  result_index,

  // descriptor of the oldest READY block
  input  logic             rel_valid,
  output logic             blk_valid,
  output logic             blk_tag,
  output logic             blk_raw,
  output logic [7:0]       blk_start,
  output logic [12:0]      blk_size,
  output logic [12:0]      blk_raw_size,
  output logic [31:0]      blk_checksum,
  output logic             blk_frame_end,
  output logic             st_seq_error
);

  // descriptor entries, indexed [entry] or [entry][copy]
  logic [7:0]  start [DESC_DEPTH][2];
  logic [7:0]  rows [DESC_DEPTH][2];
  logic [31:0] checksum [DESC_DEPTH][2];
  logic [1:0]  checksum_done [DESC_DEPTH];
  logic        encoded_complete [DESC_DEPTH];
  logic        closed [DESC_DEPTH];
  logic        stored [DESC_DEPTH];
  logic [12:0] raw_size [DESC_DEPTH];
  logic [12:0] enc_size [DESC_DEPTH];
  logic        store_raw [DESC_DEPTH];
  logic        frame_end [DESC_DEPTH];

  // queue and ring state
  logic [1:0]      head;
  logic [1:0]      tail;
  logic [2:0]      count;
  logic            filling;
  logic [1:0]      copy_open;
  logic [1:0][7:0] ring_next;
  logic [1:0][8:0] ring_used;
  logic            head_tag;

  logic            open_block;
  logic            end_transfer;
  logic            head_ready;
  logic            release_block;

  assign open_block = !filling && push != 2'b00;
  assign end_transfer = end_valid && end_ready;

  // The end record is taken as soon as the block's rows are in the bank, and the next
  // block fills while they are written and hashed. A block's checksums come back with
  // its entry index, so a short block never waits for the checksum of the block before.
  assign end_ready = filling;

  // A block becomes READY only once every checksum started for it is final, even
  // the encoded one of a block stored raw. A late result could otherwise land in the
  // entry after it has been released and reused.
  assign head_ready = count != 3'd0 && closed[head] && stored[head] && checksum_done[head][0]
                      && (checksum_done[head][1] || !encoded_complete[head]);
  assign release_block = rel_valid && head_ready;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    assign allow[c] = !ring_used[c][8] && (filling || count != 3'(DESC_DEPTH));
    assign ring[c] = ring_next[c];
    assign first[c] = !copy_open[c];
  end

  assign fill_index = tail;

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      filling <= 1'b0;
      head_tag <= 1'b0;
    end else begin
      if (open_block) begin
        filling <= 1'b1;
      end else if (end_transfer) begin
        filling <= 1'b0;
        tail <= tail + 2'd1;
      end
      if (release_block) begin
        head <= head + 2'd1;
        head_tag <= !head_tag;
      end
      count <= count + 3'(open_block) - 3'(release_block);
    end
  end

  // Rings. Rows freed by a release can be allocated one edge after the lane samples
  // rel_valid and are written three edges after that at the earliest. The packer
  // releases two cycles after its last read, which has reached the macro by then,
  // so a freed row is never overwritten under a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_open <= 2'b00;
      ring_next <= '0;
      ring_used <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (end_transfer) begin
          copy_open[c] <= 1'b0;
        end else if (push[c]) begin
          copy_open[c] <= 1'b1;
        end
        if (push[c]) begin
          ring_next[c] <= ring_next[c] + 8'd1;
        end
        ring_used[c] <= ring_used[c] + 9'(push[c]) - (release_block ? 9'(rows[head][c]) : 9'd0);
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < DESC_DEPTH; e++) begin
      for (int c = 0; c < 2; c++) begin
        if (open_block && tail == 2'(e)) begin
          start[e][c] <= ring_next[c];
          rows[e][c] <= 8'(push[c]);
        end else if (push[c] && tail == 2'(e)) begin
          rows[e][c] <= rows[e][c] + 8'd1;
        end
        if (result_valid[c] && result_index[c] == 2'(e)) begin
          checksum[e][c] <= result_hash[c];
        end
      end
      if (end_transfer && tail == 2'(e)) begin
        raw_size[e] <= end_raw_size;
        enc_size[e] <= end_enc_size;
        store_raw[e] <= end_store_raw;
        frame_end[e] <= end_frame_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DESC_DEPTH; e++) begin
      if (open_block && tail == 2'(e)) begin
        closed[e] <= 1'b0;
        stored[e] <= 1'b0;
        encoded_complete[e] <= push[1] && encoded_last;
      end else begin
        if (end_transfer && tail == 2'(e)) begin
          closed[e] <= 1'b1;
        end
        if ((closed[e] || (end_transfer && tail == 2'(e))) && bank_written) begin
          stored[e] <= 1'b1;
        end
        if (push[1] && encoded_last && tail == 2'(e)) begin
          encoded_complete[e] <= 1'b1;
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (open_block && tail == 2'(e)) begin
          checksum_done[e][c] <= 1'b0;
        end else if (result_valid[c] && result_index[c] == 2'(e)) begin
          checksum_done[e][c] <= 1'b1;
        end
      end
    end
  end

  // Presented descriptor. The fields read zero while blk_valid is low, and they
  // change together with blk_tag, so the packer never takes a mix of two blocks.
  logic present;

  assign present = rst_n && head_ready && !release_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_tag <= 1'b0;
      st_seq_error <= 1'b0;
    end else begin
      blk_valid <= present;
      blk_tag <= release_block ? !head_tag : head_tag;
      st_seq_error <= end_transfer && end_error;
    end
  end

  always_ff @(posedge clk) begin
    blk_raw <= present && store_raw[head];
    blk_start <= present ? start[head][!store_raw[head]] : 8'd0;
    blk_size <= present ? (store_raw[head] ? raw_size[head] : enc_size[head]) : 13'd0;
    blk_raw_size <= present ? raw_size[head] : 13'd0;
    blk_checksum <= present ? checksum[head][!store_raw[head]] : 32'd0;
    blk_frame_end <= present && frame_end[head];
  end

endmodule
