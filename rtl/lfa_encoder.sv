// LZ4 sequence encoder. The loop takes one decoded sequence at a time and sends its bytes (token, literal-length
// run, literals, offset, match-length run) in chunks of up to 16 bytes with at most LIT_BYTES literals, so a
// short sequence takes one cycle and a long one spills into the cycles after it. Behind the loop, the fetch
// stage reads the literals from the raw byte queue, the build stage places every byte of the chunk, and the
// chunk register hands it to row assembly with its offset in the row. A block closes after its last sequence
// once its raw record is in, and its verdict follows a cycle later.
module lfa_encoder
  import lfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         decoded_valid,
  input  logic         decoded_last,
  input  logic         decoded_error,
  input  logic [12:0]  decoded_start,
  input  logic [12:0]  decoded_literal_end,
  input  logic [12:0]  decoded_end,
  input  logic [12:0]  decoded_need,
  input  logic [12:0]  decoded_literals,
  input  logic [7:0]   decoded_token,
  input  logic [4:0]   decoded_literal_runs,
  input  logic [7:0]   decoded_literal_rest,
  input  logic [15:0]  decoded_offset,
  input  logic [4:0]   decoded_match_runs,
  input  logic [7:0]   decoded_match_rest,
  input  logic [4:0]   decoded_head_bytes,
  input  logic [4:0]   decoded_tail_bytes,
  output logic         decoded_pop,

  output logic [3:0]   window_beat,
  input  logic [127:0] window_data,
  output logic [9:0]   encoder_slot,

  input  logic         record_valid,
  input  logic [12:0]  record_size,
  input  logic         record_error,
  input  logic         record_frame_end,
  input  logic [9:0]   record_next_slot,
  output logic         record_pop,
  input  logic [12:0]  written_current,
  input  logic [12:0]  written_next,

  output logic         chunk_valid,
  output logic [127:0] chunk_data,
  output logic [4:0]   chunk_bytes,
  output logic [4:0]   chunk_fill,
  output logic         chunk_spill,
  output logic         chunk_end,
  output logic         chunk_over,
  output logic [12:0]  chunk_total,
  input  logic         chunk_ready,

  output logic         verdict_valid,
  output logic         verdict_error,
  output logic [12:0]  verdict_raw_size,
  output logic         verdict_frame_end,
  input  logic         verdict_pop
);

  localparam int CHUNK_BYTES = 16;
  localparam logic [3:0] LITERAL_LIMIT = 4'(LIT_BYTES);
  localparam logic [13:0] ENCODED_LIMIT = 14'(BLOCK_BYTES);

  // stage flow
  logic fetch_valid;
  logic build_valid;
  logic chunk_advance;
  logic build_advance;
  logic fetch_advance;

  assign chunk_advance = !chunk_valid || chunk_ready;
  assign build_advance = !build_valid || chunk_advance;
  assign fetch_advance = !fetch_valid || build_advance;

  // A sequence goes out in phases. The main cycle carries the token, the literal-length run, up to LIT_BYTES
  // literals, and the tail (offset and match-length run) if everything fits in 16 bytes. A header longer
  // than 16 bytes sends its first 16 in a head cycle before that. Remaining literals follow LIT_BYTES at a
  // time, the last of them with the tail if it fits, else the tail takes one or two cycles of its own. We
  // register each cycle's plan a cycle ahead, so the loop only picks between ready-made plans.
  typedef enum logic [2:0] {
    PHASE_HEAD,
    PHASE_MAIN,
    PHASE_LITERALS,
    PHASE_LAST,
    PHASE_TAIL
  } phase_t;

  localparam logic [4:0] CHUNK_LIMIT = 5'(CHUNK_BYTES);
  localparam logic [4:0] MAIN_HEAD_LIMIT = 5'(CHUNK_BYTES - LIT_BYTES);

  // first-cycle plan of the sequence at the head of the decoded queue
  logic        next_head_spill;
  logic [4:0]  next_main_head;
  logic        next_main_copies;
  logic        next_short;
  logic [3:0]  next_main_literals;
  logic [12:0] next_rest_literals;
  logic        next_rest_none;
  logic        next_rest_many;
  logic [5:0]  next_main_bytes;
  logic        next_main_done;

  assign next_head_spill = decoded_head_bytes > CHUNK_LIMIT;
  assign next_main_head = next_head_spill ? decoded_head_bytes - CHUNK_LIMIT : decoded_head_bytes;
  assign next_main_copies = next_main_head <= MAIN_HEAD_LIMIT;
  assign next_short = decoded_literals <= 13'(LIT_BYTES);
  assign next_main_literals = !next_main_copies ? 4'd0 : (next_short ? decoded_literals[3:0] : LITERAL_LIMIT);
  assign next_rest_literals = !next_main_copies ? decoded_literals : (next_short ? 13'd0 : decoded_literals - 13'(LIT_BYTES));
  assign next_rest_none = next_main_copies && next_short;
  assign next_rest_many = next_main_copies ? decoded_literals > 13'(2 * LIT_BYTES) : decoded_literals > 13'(LIT_BYTES);
  assign next_main_bytes = 6'(next_main_head) + 6'(decoded_literals[3:0]) + 6'(decoded_tail_bytes);
  assign next_main_done = next_rest_none && next_main_bytes <= 6'(CHUNK_BYTES);

  // current sequence
  logic        current_valid;
  logic        current_last;
  logic [12:0] current_literal_end;
  logic [12:0] current_end;
  logic [7:0]  current_token;
  logic [4:0]  current_literal_runs;
  logic [7:0]  current_literal_rest;
  logic [15:0] current_offset;
  logic [4:0]  current_match_runs;
  logic [7:0]  current_match_rest;
  logic [4:0]  current_tail_bytes;
  logic        current_head_spill;
  logic [4:0]  current_main_head;
  logic [3:0]  current_main_literals;
  logic        current_main_done;
  logic        current_rest_none;
  logic        current_rest_many;
  phase_t      phase;
  logic [12:0] literals_left;
  logic [4:0]  tail_left;
  logic [4:0]  plan_head;
  logic [3:0]  plan_literals;
  logic [4:0]  plan_tail;
  logic        plan_done;
  logic [12:0] literal_position;
  logic        literal_ok;
  logic        drop;
  logic        beyond;
  logic        wait_end;
  logic [9:0]  block_slot;

  // plans of the following cycle, one for each phase it can be in
  logic [3:0] last_literals;
  logic [5:0] last_bytes;
  logic       last_done;
  logic [4:0] tail_rest;

  assign last_literals = phase == PHASE_MAIN ? literals_left[3:0] : 4'(literals_left - 13'(LIT_BYTES));
  assign last_bytes = 6'(last_literals) + 6'(current_tail_bytes);
  assign last_done = last_bytes <= 6'(CHUNK_BYTES);
  assign tail_rest = tail_left - plan_tail;

  // loop control
  logic active;
  logic popping;
  logic execute;
  logic finish;
  logic finish_last;
  logic verdict_room;
  logic step;
  logic close;
  logic to_wait;
  logic next_block;
  logic load;
  logic emit;
  logic [12:0] written_for_next;
  logic literal_ok_new;
  logic [13:0] literal_margin;
  logic literal_ok_more;

  // The loop stalls on a block's last sequence while two verdicts are pending. Without its raw record the
  // block then waits at its end, and that only happens to a block that broke a rule (the last sequence
  // ended before the raw bytes did), so a chunk that carries nothing but the end always has an error.
  assign active = current_valid && !drop;
  assign popping = current_valid && drop;
  assign next_block = (current_valid && current_last) || wait_end;
  assign step = fetch_advance && (verdict_room || !next_block);
  assign execute = step && active && (literal_ok || plan_literals == 4'd0);
  assign finish = (step && popping) || (execute && plan_done);
  assign finish_last = finish && current_last;
  assign close = step && (finish_last || wait_end) && record_valid;
  assign to_wait = finish_last && !record_valid;
  assign load = step && decoded_valid && ((!current_valid && !wait_end) || (finish && !current_last) || close);
  assign emit = execute || close;
  assign decoded_pop = load;
  assign record_pop = close;

  // Literal availability is decided a cycle ahead from registered values. A running sequence may copy again
  // while 2 * LIT_BYTES bytes past its position are written, because it moves at most LIT_BYTES bytes
  // before that copy.
  assign written_for_next = next_block ? written_next : written_current;
  assign literal_ok_new = written_for_next >= decoded_need;
  assign literal_margin = 14'(written_current) - 14'(literal_position);
  assign literal_ok_more = (!literal_margin[13] && literal_margin[12:0] >= 13'(2 * LIT_BYTES)) || written_current >= current_literal_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      wait_end <= 1'b0;
      drop <= 1'b0;
      beyond <= 1'b0;
      literal_ok <= 1'b0;
      literal_position <= 13'd0;
      block_slot <= 10'd0;
    end else begin
      beyond <= !close && current_valid && record_valid && current_end > record_size;
      literal_ok <= load ? literal_ok_new : literal_ok_more;
      if (load) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end

      if (close) begin
        wait_end <= 1'b0;
      end else if (to_wait) begin
        wait_end <= 1'b1;
      end

      if (close) begin
        drop <= load && decoded_error;
      end else if (step) begin
        drop <= drop || beyond || (record_valid && record_error) || (load && decoded_error);
      end

      if (close) begin
        block_slot <= record_next_slot;
      end

      if (load) begin
        literal_position <= decoded_start;
      end else if (close) begin
        literal_position <= 13'd0;
      end else if (finish) begin
        literal_position <= current_end;
      end else if (execute) begin
        literal_position <= literal_position + 13'(plan_literals);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_last <= decoded_last;
      current_literal_end <= decoded_literal_end;
      current_end <= decoded_end;
      current_token <= decoded_token;
      current_literal_runs <= decoded_literal_runs;
      current_literal_rest <= decoded_literal_rest;
      current_offset <= decoded_offset;
      current_match_runs <= decoded_match_runs;
      current_match_rest <= decoded_match_rest;
      current_tail_bytes <= decoded_tail_bytes;
      current_head_spill <= next_head_spill;
      current_main_head <= next_main_head;
      current_main_literals <= next_main_literals;
      current_main_done <= next_main_done;
      current_rest_none <= next_rest_none;
      current_rest_many <= next_rest_many;
      literals_left <= next_rest_literals;
      tail_left <= decoded_tail_bytes;
      if (next_head_spill) begin
        phase <= PHASE_HEAD;
        plan_head <= CHUNK_LIMIT;
        plan_literals <= 4'd0;
        plan_tail <= 5'd0;
        plan_done <= 1'b0;
      end else begin
        phase <= PHASE_MAIN;
        plan_head <= next_main_head;
        plan_literals <= next_main_literals;
        plan_tail <= next_main_done ? decoded_tail_bytes : 5'd0;
        plan_done <= next_main_done;
      end
    end else if (execute) begin
      tail_left <= tail_rest;
      plan_head <= 5'd0;
      case (phase)
        PHASE_HEAD: begin
          phase <= PHASE_MAIN;
          plan_head <= current_main_head;
          plan_literals <= current_main_literals;
          plan_tail <= current_main_done ? current_tail_bytes : 5'd0;
          plan_done <= current_main_done;
        end
        PHASE_MAIN, PHASE_LITERALS: begin
          if (phase == PHASE_LITERALS) begin
            literals_left <= literals_left - 13'(LIT_BYTES);
          end
          if (phase == PHASE_MAIN && current_rest_none) begin
            phase <= PHASE_TAIL;
            plan_literals <= 4'd0;
            plan_tail <= tail_rest > CHUNK_LIMIT ? CHUNK_LIMIT : tail_rest;
            plan_done <= tail_rest <= CHUNK_LIMIT;
          end else if (phase == PHASE_MAIN ? current_rest_many : literals_left > 13'(2 * LIT_BYTES)) begin
            phase <= PHASE_LITERALS;
            plan_literals <= LITERAL_LIMIT;
            plan_tail <= 5'd0;
            plan_done <= 1'b0;
          end else begin
            phase <= PHASE_LAST;
            plan_literals <= last_literals;
            plan_tail <= last_done ? current_tail_bytes : 5'd0;
            plan_done <= last_done;
          end
        end
        default: begin
          phase <= PHASE_TAIL;
          plan_literals <= 4'd0;
          plan_tail <= tail_rest > CHUNK_LIMIT ? CHUNK_LIMIT : tail_rest;
          plan_done <= tail_rest <= CHUNK_LIMIT;
        end
      endcase
    end
  end

  // queue space the encoder still needs
  logic [12:0] consumed;
  logic [12:0] consumed_written;
  logic [7:0]  free_row;
  logic [9:0]  free_slot;

  // The slot pointer only ever lags the bytes the encoder still reads, so an older value is always safe.
  // Skips may run ahead of the writer, and the position is held to the bytes written so far.
  assign consumed = wait_end ? written_current : literal_position;
  assign consumed_written = consumed < written_current ? consumed : written_current;

  always_ff @(posedge clk) begin
    free_row <= consumed_written[12:5];
    free_slot <= block_slot;
  end

  // fetch stage
  logic [3:0]  fetch_beat;
  logic [2:0]  fetch_byte;
  logic [4:0]  fetch_head_now;
  logic [3:0]  fetch_literals_now;
  logic [4:0]  fetch_tail_now;
  logic [4:0]  fetch_head_start;
  logic [4:0]  fetch_tail_start;
  logic [7:0]  fetch_token;
  logic [4:0]  fetch_literal_runs;
  logic [7:0]  fetch_literal_rest;
  logic [15:0] fetch_offset;
  logic [4:0]  fetch_match_runs;
  logic [7:0]  fetch_match_rest;
  logic        fetch_end;
  logic [7:0]  fetch_free_row;
  logic [9:0]  fetch_free_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_advance) begin
      fetch_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      fetch_beat <= {block_slot[1:0] + literal_position[6:5], literal_position[4:3]};
      fetch_byte <= literal_position[2:0];
      fetch_head_now <= execute ? plan_head : 5'd0;
      fetch_literals_now <= execute ? plan_literals : 4'd0;
      fetch_tail_now <= execute ? plan_tail : 5'd0;
      fetch_head_start <= phase == PHASE_MAIN && current_head_spill ? CHUNK_LIMIT : 5'd0;
      fetch_tail_start <= current_tail_bytes - tail_left;
      fetch_token <= current_token;
      fetch_literal_runs <= current_literal_runs;
      fetch_literal_rest <= current_literal_rest;
      fetch_offset <= current_offset;
      fetch_match_runs <= current_match_runs;
      fetch_match_rest <= current_match_rest;
      fetch_end <= close;
      fetch_free_row <= consumed_written[12:5];
      fetch_free_slot <= block_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encoder_slot <= 10'd0;
    end else if (fetch_valid) begin
      encoder_slot <= fetch_free_slot + 10'(fetch_free_row);
    end else begin
      encoder_slot <= free_slot + 10'(free_row);
    end
  end

  assign window_beat = fetch_beat;

  // byte places in the chunk
  logic [4:0] fetch_literal_end;
  logic [4:0] fetch_bytes;
  logic [5:0] fetch_tail_base;

  assign fetch_literal_end = fetch_head_now + 5'(fetch_literals_now);
  assign fetch_bytes = fetch_literal_end + fetch_tail_now;
  assign fetch_tail_base = 6'(fetch_literal_end) - 6'(fetch_tail_start);

  // build stage
  logic [127:0] build_window;
  logic [3:0]   build_shift;
  logic [4:0]   build_head_end;
  logic [4:0]   build_literal_end;
  logic [4:0]   build_bytes;
  logic         build_token_here;
  logic [7:0]   build_token;
  logic         build_literal_rest_here;
  logic [5:0]   build_literal_rest_place;
  logic [7:0]   build_literal_rest;
  logic [5:0]   build_low_place;
  logic [7:0]   build_offset_low;
  logic [7:0]   build_offset_high;
  logic         build_match_rest_here;
  logic [5:0]   build_match_rest_place;
  logic [7:0]   build_match_rest;
  logic         build_end;
  logic         window_clock;

  lfa_clock_gate u_window_gate (
    .clk(clk),
    .enable(fetch_valid && build_advance),
    .test_enable(scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    build_window <= window_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else if (build_advance) begin
      build_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (build_advance && fetch_valid) begin
      build_shift <= {1'b0, fetch_byte} - fetch_head_now[3:0];
      build_head_end <= fetch_head_now;
      build_literal_end <= fetch_literal_end;
      build_bytes <= fetch_bytes;
      build_token_here <= fetch_head_start == 5'd0;
      build_token <= fetch_token;
      build_literal_rest_here <= fetch_literal_runs != 5'd0;
      build_literal_rest_place <= 6'(fetch_literal_runs) - 6'(fetch_head_start);
      build_literal_rest <= fetch_literal_rest;
      build_low_place <= fetch_tail_base;
      build_offset_low <= fetch_offset[7:0];
      build_offset_high <= fetch_offset[15:8];
      build_match_rest_here <= fetch_match_runs != 5'd0;
      build_match_rest_place <= fetch_tail_base + 6'(fetch_match_runs) + 6'd1;
      build_match_rest <= fetch_match_rest;
      build_end <= fetch_end;
    end
  end

  // chunk bytes: head, literals, tail, then zeros
  logic [7:0]   literal_byte [CHUNK_BYTES];
  logic [127:0] built;

  always_comb begin
    for (int place = 0; place < CHUNK_BYTES; place++) begin
      logic [3:0] source;
      source = 4'(place) + build_shift;
      literal_byte[place] = build_window[8 * source +: 8];
    end
  end

  always_comb begin
    for (int place = 0; place < CHUNK_BYTES; place++) begin
      if (5'(place) < build_head_end) begin
        if (place == 0 && build_token_here) begin
          built[8 * place +: 8] = build_token;
        end else if (build_literal_rest_here && build_literal_rest_place == 6'(place)) begin
          built[8 * place +: 8] = build_literal_rest;
        end else begin
          built[8 * place +: 8] = 8'hFF;
        end
      end else if (5'(place) < build_literal_end) begin
        built[8 * place +: 8] = literal_byte[place];
      end else if (5'(place) < build_bytes) begin
        if (build_low_place == 6'(place)) begin
          built[8 * place +: 8] = build_offset_low;
        end else if (build_low_place + 6'd1 == 6'(place)) begin
          built[8 * place +: 8] = build_offset_high;
        end else if (build_match_rest_here && build_match_rest_place == 6'(place)) begin
          built[8 * place +: 8] = build_match_rest;
        end else begin
          built[8 * place +: 8] = 8'hFF;
        end
      end else begin
        built[8 * place +: 8] = 8'h00;
      end
    end
  end

  // chunk register with the fill offset and the running encoded size of the block
  logic [4:0]  fill;
  logic [13:0] encoded_count;
  logic [5:0]  fill_after;
  logic [13:0] count_after;
  logic        chunk_clock;

  assign fill_after = 6'(fill) + 6'(build_bytes);
  assign count_after = encoded_count + 14'(build_bytes);

  lfa_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(build_valid && chunk_advance),
    .test_enable(scan_en),
    .gated_clk(chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_data <= built;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      fill <= 5'd0;
      encoded_count <= 14'd0;
    end else if (chunk_advance) begin
      chunk_valid <= build_valid;
      if (build_valid) begin
        fill <= build_end ? 5'd0 : fill_after[4:0];
        encoded_count <= build_end ? 14'd0 : count_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_advance && build_valid) begin
      chunk_bytes <= build_bytes;
      chunk_fill <= fill;
      chunk_spill <= fill_after[5];
      chunk_end <= build_end;
      chunk_over <= count_after > ENCODED_LIMIT;
      chunk_total <= count_after[12:0];
    end
  end

  // block close and verdict
  logic        closer_valid;
  logic [12:0] closer_size;
  logic        closer_error;
  logic        closer_frame_end;
  logic [12:0] closer_end;
  logic [1:0]  verdict_count;
  logic        verdict_write;
  logic        verdict_read;
  logic [1:0]  entry_error;
  logic [1:0]  entry_frame_end;
  logic [12:0] entry_raw_size [2];

  assign verdict_room = 3'(verdict_count) + 3'(closer_valid) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closer_valid <= 1'b0;
    end else begin
      closer_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      closer_size <= record_size;
      closer_error <= record_error || drop || beyond;
      closer_frame_end <= record_frame_end;
      closer_end <= current_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_count <= 2'd0;
      verdict_write <= 1'b0;
      verdict_read <= 1'b0;
    end else begin
      verdict_count <= verdict_count + 2'(closer_valid) - 2'(verdict_pop);
      if (closer_valid) begin
        verdict_write <= !verdict_write;
      end
      if (verdict_pop) begin
        verdict_read <= !verdict_read;
      end
    end
  end

  // The lengths add up only if the last sequence ends exactly at the block's raw size.
  always_ff @(posedge clk) begin
    if (closer_valid) begin
      entry_error[verdict_write] <= closer_error || closer_end != closer_size;
      entry_frame_end[verdict_write] <= closer_frame_end;
      entry_raw_size[verdict_write] <= closer_size;
    end
  end

  assign verdict_valid = verdict_count != 2'd0;
  assign verdict_error = entry_error[verdict_read];
  assign verdict_frame_end = entry_frame_end[verdict_read];
  assign verdict_raw_size = entry_raw_size[verdict_read];

endmodule
