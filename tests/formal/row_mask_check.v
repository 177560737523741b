// Bytes that a chunk leaves unwritten past its end are written again before their row is read out
module row_mask_check (
  input  wire         rst_n,
  input  wire         queue_row_valid,
  input  wire [255:0] queue_row_data,
  input  wire [5:0]   queue_row_bytes,
  input  wire         queue_row_last,
  input  wire         chunk_valid,
  input  wire [127:0] chunk_data,
  input  wire [4:0]   chunk_bytes,
  input  wire [4:0]   chunk_fill,
  input  wire         chunk_spill,
  input  wire         chunk_end,
  input  wire         chunk_over,
  input  wire [12:0]  chunk_total,
  input  wire         verdict_valid,
  input  wire         verdict_error,
  input  wire [12:0]  verdict_raw_size,
  input  wire         verdict_frame_end,
  input  wire         raw_row_ready,
  input  wire         enc_row_ready,
  input  wire         end_ready
);

  wire [31:0] current_mask;
  wire [31:0] next_mask;
  wire [0:0] accept;
  wire [0:0] write;
  wire [1:0] write_row;
  wire [1:0] spill_row;
  wire [4:0] fill_end;
  wire [1:0] read_row;
  wire         clk;
  wire         reset_n;
  wire         reset_last_n;
  wire [3:0]   row_complete;
  wire [5:0]   row_bytes [4];
  wire [4:0]   fill;
  wire         over;
  wire [2:0]   complete_count;
  wire         room_one;
  wire         room_two;
  wire         enc_row_valid;
  wire [5:0]   enc_row_bytes;

  row_mask_wrap u_wrap (
    .rst_n(rst_n),
    .queue_row_valid(queue_row_valid),
    .queue_row_data(queue_row_data),
    .queue_row_bytes(queue_row_bytes),
    .queue_row_last(queue_row_last),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_bytes(chunk_bytes),
    .chunk_fill(chunk_fill),
    .chunk_spill(chunk_spill),
    .chunk_end(chunk_end),
    .chunk_over(chunk_over),
    .chunk_total(chunk_total),
    .verdict_valid(verdict_valid),
    .verdict_error(verdict_error),
    .verdict_raw_size(verdict_raw_size),
    .verdict_frame_end(verdict_frame_end),
    .raw_row_ready(raw_row_ready),
    .enc_row_ready(enc_row_ready),
    .end_ready(end_ready),
    .enc_row_valid(enc_row_valid),
    .enc_row_bytes(enc_row_bytes),
    .enc_row_data(),
    .enc_row_last(),
    .\clk (clk),
    .\reset_n (reset_n),
    .\reset_last_n (reset_last_n),
    .\u_row_assembly.row_complete (row_complete),
    .\u_row_assembly.row_bytes[0] (row_bytes[0]),
    .\u_row_assembly.row_bytes[1] (row_bytes[1]),
    .\u_row_assembly.row_bytes[2] (row_bytes[2]),
    .\u_row_assembly.row_bytes[3] (row_bytes[3]),
    .\fill (fill),
    .\over (over),
    .\u_row_assembly.complete_count (complete_count),
    .\u_row_assembly.room_one (room_one),
    .\u_row_assembly.room_two (room_two),
    .\u_row_assembly.current_mask (current_mask),
    .\u_row_assembly.next_mask (next_mask),
    .\u_row_assembly.accept (accept),
    .\u_row_assembly.write (write),
    .\u_row_assembly.write_row (write_row),
    .\u_row_assembly.spill_row (spill_row),
    .\u_row_assembly.fill_end (fill_end),
    .\u_row_assembly.read_row (read_row)
  );

  // Places of the write row past the end of a chunk that does not spill, open until a write covers them
  reg [31:0] open_places [4];

  initial begin
    open_places[0] = 32'd0;
    open_places[1] = 32'd0;
    open_places[2] = 32'd0;
    open_places[3] = 32'd0;
  end

  always @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int place = 0; place < 32; place++) begin
        if (accept && write && ((write_row == 2'(row) && current_mask[place]) || (spill_row == 2'(row) && next_mask[place])))
          open_places[row][place] <= 1'b0;
        else if (accept && write && !chunk_spill && write_row == 2'(row) && 5'(place) >= chunk_fill && 5'(place) >= fill_end)
          open_places[row][place] <= 1'b1;
      end
    end
  end

  // bytes written in the write row since it became the write row, as far as the encoder's fill is known
  reg [4:0] extent = 5'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      extent <= 5'd0;
    end else if (accept) begin
      extent <= chunk_end ? 5'd0 : (chunk_over ? extent : fill_end);
    end
  end

  // ring bookkeeping holds from the first reset on
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  // the property, then the invariants that carry the induction
  always @* begin
    if (enc_row_valid)
      for (int place = 0; place < 32; place++)
        if (6'(place) < enc_row_bytes) assert (!open_places[read_row][place]);
    for (int row = 0; row < 4; row++)
      if (row_complete[row])
        for (int place = 0; place < 32; place++)
          if (6'(place) < row_bytes[row]) assert (!open_places[row][place]);
    for (int place = 0; place < 32; place++)
      if (5'(place) < extent) assert (!open_places[write_row][place]);
    if (!over) assert (extent == fill);
    if (reset_last_n) assert (reset_seen);
    if (reset_seen) begin
      assert (complete_count <= 3'd4);
      if (extent != 5'd0) assert (complete_count <= 3'd3);
      assert (room_one == (complete_count <= 3'd3) && room_two == (complete_count <= 3'd2));
      assert (write_row == ((read_row + complete_count) & 3));
      for (int step = 0; step < 4; step++)
        assert (row_complete[(read_row + step) & 3] == (step < complete_count));
    end
  end

  // a row read out with a place past its end still open, for the cover run
  always @* cover (reset_n && reset_seen && enc_row_valid && enc_row_ready && enc_row_bytes < 6'd32 && open_places[read_row] != 32'd0);

endmodule
