// Sequence checks and decode, ahead of the encoder. The first stage keeps the running block position of the
// sequence stream and adds up the lengths, and the second checks each sequence against the block rules and
// works out its token and the 255-run lengths of both length fields. Decoded sequences wait in a two-entry
// queue, so the encoder's pop never reaches back into these stages.
module lfa_seq_check
  import lfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sequence_valid,
  input  logic [47:0] sequence_data,
  input  logic        sequence_last,
  output logic        sequence_pop,

  output logic        decoded_valid,
  output logic        decoded_last,
  output logic        decoded_error,
  output logic [12:0] decoded_start,
  output logic [12:0] decoded_literal_end,
  output logic [12:0] decoded_end,
  output logic [12:0] decoded_need,
  output logic [12:0] decoded_literals,
  output logic [7:0]  decoded_token,
  output logic [4:0]  decoded_literal_runs,
  output logic [7:0]  decoded_literal_rest,
  output logic [15:0] decoded_offset,
  output logic [4:0]  decoded_match_runs,
  output logic [7:0]  decoded_match_rest,
  output logic [4:0]  decoded_head_bytes,
  output logic [4:0]  decoded_tail_bytes,
  input  logic        decoded_pop
);

  localparam int DEPTH = 2;
  localparam logic [14:0] BLOCK_LIMIT = 15'(BLOCK_BYTES);

  // running position of the sequence stream
  logic [15:0] literal_length;
  logic [15:0] match_length;
  logic [12:0] block_position;
  logic        block_first;
  logic [3:0]  previous_match;
  logic [14:0] literal_end_sum;
  logic [14:0] match_end_sum;

  assign literal_length = sequence_data[15:0];
  assign match_length = sequence_data[31:16];
  assign literal_end_sum = 15'(block_position) + 15'(literal_length[12:0]);
  assign match_end_sum = 15'(block_position) + 15'(literal_length[12:0]) + 15'(match_length[12:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_position <= 13'd0;
      block_first <= 1'b1;
      previous_match <= 4'd0;
    end else if (sequence_pop) begin
      block_position <= sequence_last ? 13'd0 : match_end_sum[12:0];
      block_first <= sequence_last;
      previous_match <= match_length > 16'd15 ? 4'd15 : match_length[3:0];
    end
  end

  // first stage
  logic        check_valid;
  logic        check_move;
  logic [15:0] check_literals;
  logic [15:0] check_match;
  logic [15:0] check_offset;
  logic        check_last;
  logic        check_first;
  logic [3:0]  check_previous_match;
  logic [12:0] check_start;
  logic [14:0] check_literal_end;
  logic [14:0] check_end;
  logic [13:0] check_start_ahead;
  logic [8:0]  check_literal_digits;
  logic [8:0]  check_match_digits;
  logic [1:0]  queue_count;

  assign check_move = check_valid && queue_count != 2'(DEPTH);
  assign sequence_pop = sequence_valid && (!check_valid || check_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (!check_valid || check_move) begin
      check_valid <= sequence_valid;
    end
  end

  // A length L = 256 h + l is 255 h + (h + l), so the digit sum h + l gives L mod 255 cheaply.
  always_ff @(posedge clk) begin
    if (sequence_pop) begin
      check_literals <= literal_length;
      check_match <= match_length;
      check_offset <= sequence_data[47:32];
      check_last <= sequence_last;
      check_first <= block_first;
      check_previous_match <= previous_match;
      check_start <= block_position;
      check_literal_end <= literal_end_sum;
      check_end <= match_end_sum;
      check_start_ahead <= 14'(block_position) + 14'(LIT_BYTES);
      check_literal_digits <= 9'(literal_length[12:8]) + 9'(literal_length[7:0]);
      check_match_digits <= 9'(match_length[12:8]) + 9'(match_length[7:0]);
    end
  end

  // block rules
  logic literal_too_long;
  logic match_too_long;
  logic block_too_long;
  logic middle_error;
  logic final_error;
  logic rule_error;

  assign literal_too_long = check_literals > 16'(BLOCK_BYTES);
  assign match_too_long = check_match > 16'(BLOCK_BYTES);
  assign block_too_long = check_end > BLOCK_LIMIT;
  assign middle_error = !check_last && (check_match < 16'd4 || check_offset == 16'd0 || check_offset > 16'(check_literal_end));

  // The last sequence carries no match. After a match it must hold at least 5 literals, and the match
  // before it must start at least 12 bytes before the block end.
  assign final_error = check_last && (check_match != 16'd0 || (!check_first &&
                       (check_literals < 16'd5 || (check_literals < 16'd12 &&
                        5'(check_previous_match) + 5'(check_literals[3:0]) < 5'd12))));
  assign rule_error = literal_too_long || match_too_long || block_too_long || middle_error || final_error;

  // token and 255-run lengths
  logic       literal_long;
  logic       match_long;
  logic [9:0] literal_excess;
  logic [9:0] match_excess;
  logic [4:0] literal_quotient;
  logic [7:0] literal_rest;
  logic [4:0] match_quotient;
  logic [7:0] match_rest;
  logic [4:0] literal_runs;
  logic [4:0] match_runs;
  logic [3:0] literal_nibble;
  logic [3:0] match_nibble;
  logic [12:0] need;

  assign literal_long = check_literals >= 16'd15;
  assign match_long = check_match >= 16'd19;
  assign literal_excess = 10'(check_literal_digits) - 10'd15;
  assign match_excess = 10'(check_match_digits) - 10'd19;

  always_comb begin
    if (literal_excess[9]) begin
      literal_quotient = check_literals[12:8] - 5'd1;
      literal_rest = 8'(literal_excess + 10'd255);
    end else if (literal_excess >= 10'd255) begin
      literal_quotient = check_literals[12:8] + 5'd1;
      literal_rest = 8'(literal_excess - 10'd255);
    end else begin
      literal_quotient = check_literals[12:8];
      literal_rest = literal_excess[7:0];
    end
    if (match_excess[9]) begin
      match_quotient = check_match[12:8] - 5'd1;
      match_rest = 8'(match_excess + 10'd255);
    end else begin
      match_quotient = check_match[12:8];
      match_rest = match_excess[7:0];
    end
  end

  assign literal_runs = literal_long ? literal_quotient + 5'd1 : 5'd0;
  assign match_runs = match_long ? match_quotient + 5'd1 : 5'd0;
  assign literal_nibble = literal_long ? 4'd15 : check_literals[3:0];
  assign match_nibble = check_last ? 4'd0 : (match_long ? 4'd15 : check_match[3:0] - 4'd4);
  assign need = 14'(check_start_ahead) < 14'(check_literal_end) ? check_start_ahead[12:0] : check_literal_end[12:0];

  // decoded queue
  logic             queue_write;
  logic             queue_read;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_error;
  logic [12:0] entry_start [DEPTH];
  logic [12:0] entry_literal_end [DEPTH];
  logic [12:0] entry_end [DEPTH];
  logic [12:0] entry_need [DEPTH];
  logic [12:0] entry_literals [DEPTH];
  logic [7:0]  entry_token [DEPTH];
  logic [4:0]  entry_literal_runs [DEPTH];
  logic [7:0]  entry_literal_rest [DEPTH];
  logic [15:0] entry_offset [DEPTH];
  logic [4:0]  entry_match_runs [DEPTH];
  logic [7:0]  entry_match_rest [DEPTH];
  logic [4:0]  entry_head_bytes [DEPTH];
  logic [4:0]  entry_tail_bytes [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(check_move) - 2'(decoded_pop);
      if (check_move) begin
        queue_write <= !queue_write;
      end
      if (decoded_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_move) begin
      entry_last[queue_write] <= check_last;
      entry_error[queue_write] <= rule_error;
      entry_start[queue_write] <= check_start;
      entry_literal_end[queue_write] <= check_literal_end[12:0];
      entry_end[queue_write] <= check_end[12:0];
      entry_need[queue_write] <= need;
      entry_literals[queue_write] <= check_literals[12:0];
      entry_token[queue_write] <= {literal_nibble, match_nibble};
      entry_literal_runs[queue_write] <= literal_runs;
      entry_literal_rest[queue_write] <= literal_rest;
      entry_offset[queue_write] <= check_offset;
      entry_match_runs[queue_write] <= match_runs;
      entry_match_rest[queue_write] <= match_rest;
      entry_head_bytes[queue_write] <= literal_runs + 5'd1;
      entry_tail_bytes[queue_write] <= check_last ? 5'd0 : match_runs + 5'd2;
    end
  end

  assign decoded_valid = queue_count != 2'd0;
  assign decoded_last = entry_last[queue_read];
  assign decoded_error = entry_error[queue_read];
  assign decoded_start = entry_start[queue_read];
  assign decoded_literal_end = entry_literal_end[queue_read];
  assign decoded_end = entry_end[queue_read];
  assign decoded_need = entry_need[queue_read];
  assign decoded_literals = entry_literals[queue_read];
  assign decoded_token = entry_token[queue_read];
  assign decoded_literal_runs = entry_literal_runs[queue_read];
  assign decoded_literal_rest = entry_literal_rest[queue_read];
  assign decoded_offset = entry_offset[queue_read];
  assign decoded_match_runs = entry_match_runs[queue_read];
  assign decoded_match_rest = entry_match_rest[queue_read];
  assign decoded_head_bytes = entry_head_bytes[queue_read];
  assign decoded_tail_bytes = entry_tail_bytes[queue_read];

endmodule
