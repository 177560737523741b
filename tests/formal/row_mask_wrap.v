// Row assembly fed as the encoder feeds it: each chunk starts where the one before ended, a block's end
// returns the fill to zero, and once a block passes 4096 encoded bytes its chunks stay over the limit
module row_mask_wrap (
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
  input  wire         end_ready,
  output wire         enc_row_valid,
  output wire [255:0] enc_row_data,
  output wire [5:0]   enc_row_bytes,
  output wire         enc_row_last
);

  // clock
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // a reset at the first edge
  reg  reset_last_n = 1'b0;
  wire reset_n = rst_n && reset_last_n;

  always @(posedge clk) begin
    reset_last_n <= rst_n;
  end

  // the encoder's fill
  reg  [4:0] fill = 5'd0;
  wire       chunk_ready;
  wire [5:0] fill_after = {1'b0, fill} + {1'b0, chunk_bytes};

  reg        over = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      fill <= 5'd0;
      over <= 1'b0;
    end else if (chunk_valid && chunk_ready) begin
      fill <= chunk_end ? 5'd0 : fill_after[4:0];
      over <= !chunk_end && chunk_over;
    end
  end

  always @* begin
    assume (chunk_bytes <= 5'd16);
    assume (chunk_fill == fill);
    assume (chunk_spill == fill_after[5]);
    if (over) assume (chunk_over);
  end

  lfa_row_assembly u_row_assembly (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(1'b0),
    .queue_row_valid(queue_row_valid),
    .queue_row_data(queue_row_data),
    .queue_row_bytes(queue_row_bytes),
    .queue_row_last(queue_row_last),
    .queue_row_pop(),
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
    .verdict_pop(),
    .raw_row_valid(),
    .raw_row_ready(raw_row_ready),
    .raw_row_data(),
    .raw_row_bytes(),
    .raw_row_last(),
    .enc_row_valid(enc_row_valid),
    .enc_row_ready(enc_row_ready),
    .enc_row_data(enc_row_data),
    .enc_row_bytes(enc_row_bytes),
    .enc_row_last(enc_row_last),
    .end_valid(),
    .end_ready(end_ready),
    .end_raw_size(),
    .end_enc_size(),
    .end_store_raw(),
    .end_frame_end(),
    .end_error()
  );

endmodule
