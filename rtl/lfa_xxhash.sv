// Streaming xxHash32 (seed 0) over the rows of one copy of a block.
// A row is taken 8 bytes a cycle, and its two words go to two round pipelines. Each
// pipeline serves two of the four accumulators on alternate cycles, so an accumulator
// gets a word every second cycle and its round has two cycles. The last row hands the
// block to an entry register, where the accumulators are merged with the length, and a
// small sequencer then runs the tail rounds and the avalanche and returns the checksum
// with the block's descriptor index. The entry frees the accumulators at once, so the
// next block's rows go on while the sequencer still works on the block before.
module lfa_xxhash
  import lfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,
  input  logic [5:0]   row_bytes,
  input  logic         row_first,
  input  logic         row_last,
  input  logic [1:0]   row_index,

  output logic         result_valid,
  output logic [31:0]  result_hash,
  output logic [1:0]   result_index
);

  // constant multipliers
  localparam int MULTIPLIERS = 4;
  localparam int ROUND_P2 = 0;
  localparam int ROUND_P1 = 2;


  function automatic logic [31:0] multiplier_constant(input int m);
    return m < ROUND_P1 ? PRIME32_2 : PRIME32_1;
  endfunction

  // accumulator start values: pipe 0 holds v1 and v3, pipe 1 holds v2 and v4
  function automatic logic [31:0] start_value(input int pipe, input int slot);
    case ({pipe[0], slot[0]})
      2'b00: return PRIME32_1 + PRIME32_2;
      2'b10: return PRIME32_2;
      2'b01: return 32'd0;
      default: return 32'd0 - PRIME32_1;
    endcase
  endfunction

  // Recode a constant into signed digits (non-adjacent form), returned as
  // {minus, plus} bit masks. The top digit is always positive, since -2^31 and
  // 2^31 are equal modulo 2^32.
  function automatic logic [63:0] recode(input logic [31:0] constant);
    logic [33:0] value;
    logic [31:0] plus;
    logic [31:0] minus;
    value = {2'b00, constant};
    plus = '0;
    minus = '0;
    for (int position = 0; position < 32; position++) begin
      if (value[0]) begin
        if (value[1] && position < 31) begin
          minus[position] = 1'b1;
          value = value + 34'd1;
        end else begin
          plus[position] = 1'b1;
          value = value - 34'd1;
        end
      end
      value = value >> 1;
    end
    return {minus, plus};
  endfunction

  function automatic int count_ones(input logic [31:0] mask);
    int count;
    count = 0;
    for (int position = 0; position < 32; position++) begin
      count += int'(mask[position]);
    end
    return count;
  endfunction

  function automatic int nth_one(input logic [31:0] mask, input int n);
    int seen;
    int found;
    seen = 0;
    found = 0;
    for (int position = 0; position < 32; position++) begin
      if (mask[position]) begin
        if (seen == n) begin
          found = position;
        end
        seen++;
      end
    end
    return found;
  endfunction

  // Bits in each column of the compressor tree of a constant after some levels,
  // five bits a column. Level 0 has one bit for every signed digit at or below the
  // column, and the correction bit. Every level turns each group of three bits into
  // a sum bit in the same column and a carry bit in the next.
  function automatic logic [159:0] column_heights(input logic [31:0] constant, input int levels);
    logic [63:0]  digits;
    logic [159:0] packed_heights;
    int           digits_so_far;
    int           height [32];
    int           next [32];
    digits = recode(constant);
    digits_so_far = 0;
    for (int c = 0; c < 32; c++) begin
      if (digits[c] || digits[32 + c]) begin
        digits_so_far++;
      end
      height[c] = digits_so_far + int'(digits[32 + c]);
    end
    for (int level = 0; level < levels; level++) begin
      for (int c = 0; c < 32; c++) begin
        next[c] = height[c] % 3 + height[c] / 3;
        if (c > 0) begin
          next[c] += height[c - 1] / 3;
        end
      end
      for (int c = 0; c < 32; c++) begin
        height[c] = next[c];
      end
    end
    for (int c = 0; c < 32; c++) begin
      packed_heights[5 * c +: 5] = 5'(height[c]);
    end
    return packed_heights;
  endfunction

  function automatic int column_height(input logic [31:0] constant, input int levels, input int column);
    logic [159:0] heights;
    heights = column_heights(constant, levels);
    return int'(heights[5 * column +: 5]);
  endfunction

  function automatic int tallest_column(input logic [31:0] constant, input int levels);
    logic [159:0] heights;
    int           tallest;
    heights = column_heights(constant, levels);
    tallest = 0;
    for (int c = 0; c < 32; c++) begin
      if (int'(heights[5 * c +: 5]) > tallest) begin
        tallest = int'(heights[5 * c +: 5]);
      end
    end
    return tallest;
  endfunction

  function automatic int tree_levels(input logic [31:0] constant);
    int levels;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (levels == level && tallest_column(constant, level) > 2) begin
        levels++;
      end
    end
    return levels;
  endfunction

  function automatic int tree_height(input logic [31:0] constant);
    int tallest;
    tallest = 0;
    for (int level = 0; level < 16; level++) begin
      if (tallest_column(constant, level) > tallest) begin
        tallest = tallest_column(constant, level);
      end
    end
    return tallest;
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0])), 1'b0};
  endfunction

  logic [31:0] multiplier_in [MULTIPLIERS];
  logic [31:0] multiplier_sum [MULTIPLIERS];
  logic [31:0] multiplier_carry [MULTIPLIERS];

  // Each product is the sum of shifted copies of the operand, one per signed digit,
  // reduced column by column to sum and carry by full adders. A negative digit adds
  // the inverted operand, and the +1 of every such two's complement is collected in
  // one constant term, which is the minus mask itself.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam logic [63:0] DIGITS = recode(multiplier_constant(m));
    localparam logic [31:0] PLUS = DIGITS[31:0];
    localparam logic [31:0] MINUS = DIGITS[63:32];
    localparam int LEVELS = tree_levels(multiplier_constant(m));
    localparam int HEIGHT = tree_height(multiplier_constant(m));

    // The simulator would see one signal looping through every adder level, so the array is split.
    logic bits [LEVELS + 1][32][HEIGHT] /* verilator split_var */;

    // partial product bits
    for (genvar c = 0; c < 32; c++) begin : g_column
      localparam int DIGITS_HERE = count_ones((PLUS | MINUS) & (32'hFFFF_FFFF >> (31 - c)));
      for (genvar t = 0; t < DIGITS_HERE; t++) begin : g_digit
        localparam int SHIFT = nth_one(PLUS | MINUS, t);
        if (MINUS[SHIFT]) begin : g_minus
          assign bits[0][c][t] = !multiplier_in[m][c - SHIFT];
        end else begin : g_plus
          assign bits[0][c][t] = multiplier_in[m][c - SHIFT];
        end
      end
      if (MINUS[c]) begin : g_correction
        assign bits[0][c][DIGITS_HERE] = 1'b1;
      end
    end

    // full adder levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar c = 0; c < 32; c++) begin : g_column
        localparam int COUNT = column_height(multiplier_constant(m), level, c);
        localparam int GROUPS = COUNT / 3;
        localparam int KEPT = COUNT % 3;
        for (genvar r = 0; r < KEPT; r++) begin : g_pass
          assign bits[level + 1][c][r] = bits[level][c][3 * GROUPS + r];
        end
        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic a;
          logic b;
          logic d;
          assign a = bits[level][c][3 * g];
          assign b = bits[level][c][3 * g + 1];
          assign d = bits[level][c][3 * g + 2];
          assign bits[level + 1][c][KEPT + g] = a ^ b ^ d;
          if (c < 31) begin : g_carry
            localparam int NEXT_COUNT = column_height(multiplier_constant(m), level, c + 1);
            assign bits[level + 1][c + 1][NEXT_COUNT % 3 + NEXT_COUNT / 3 + g] = (a & b) | (a & d) | (b & d);
          end
        end
      end
    end

    // sum and carry rows
    for (genvar c = 0; c < 32; c++) begin : g_output
      localparam int FINAL_COUNT = column_height(multiplier_constant(m), LEVELS, c);
      assign multiplier_sum[m][c] = FINAL_COUNT > 0 ? bits[LEVELS][c][0] : 1'b0;
      assign multiplier_carry[m][c] = FINAL_COUNT > 1 ? bits[LEVELS][c][1] : 1'b0;
    end
  end

  // row control
  logic       pipes_empty;
  logic       entry_free;
  logic [2:0] chunk;
  logic [2:0] row_chunks;
  logic       issue;
  logic       block_start;
  logic       row_done;
  logic       handover;
  logic       long_block;
  logic       resolve_first;
  logic       resolve_second;

  assign row_chunks = (!row_last || row_bytes[5]) ? 3'd4 : (row_bytes[4] ? 3'd2 : 3'd0);

  // A block's first chunk waits for the pipelines to drain, because it restarts
  // the accumulators that the previous block's last rounds still use.
  assign issue = row_valid && chunk != row_chunks && (!row_first || chunk != 3'd0 || pipes_empty);
  assign block_start = issue && row_first && chunk == 3'd0;
  assign row_done = issue && !row_last && chunk == 3'd3;
  assign handover = row_valid && row_last && chunk == row_chunks && pipes_empty && entry_free;
  assign row_ready = row_done || handover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk <= 3'd0;
    end else if (row_ready) begin
      chunk <= 3'd0;
    end else if (issue) begin
      chunk <= chunk + 3'd1;
    end
  end

  // block length
  logic [12:0] length;
  logic [12:0] length_base;
  logic [12:0] final_length;

  assign length_base = row_first ? 13'd0 : length;
  assign final_length = length_base + 13'(row_bytes);
  assign long_block = !row_first || row_bytes[5] || row_bytes[4];

  always_ff @(posedge clk) begin
    if (row_done) begin
      length <= length_base + 13'd32;
    end
  end

  // The accumulators stay in carry-save form, which leaves one adder in the two-cycle
  // round. At the end of a long block two resolve passes with a zero word send each
  // accumulator through that adder once more, and the entry takes rotl(v, 13) from the
  // pipeline instead of adding up the accumulators itself.
  assign resolve_first = handover && long_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_second <= 1'b0;
    end else begin
      resolve_second <= resolve_first;
    end
  end

  // round pipelines
  logic [63:0] chunk_data;
  logic        resolve;
  logic        stage1_valid;
  logic        stage1_resolve;
  logic        stage2_valid;
  logic        stage2_resolve;
  logic [31:0] rotated [2];

  assign chunk_data = row_data[64 * chunk[1:0] +: 64];
  assign resolve = resolve_first || resolve_second;
  assign pipes_empty = !stage1_valid && !stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue || resolve;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_resolve <= resolve;
    stage2_resolve <= stage1_resolve;
  end

  logic stage1_clk;
  logic stage2_clk;
  logic accumulator_clk;

  lfa_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(issue || resolve),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  lfa_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  lfa_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(block_start || stage1_valid || stage2_valid),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  // Each pipeline keeps its two accumulators in use order, so the add stage always
  // reads the same register. Words strictly alternate between the two accumulators,
  // and a round result is written back behind the accumulator that is still waiting,
  // or straight to the head when the other one is in the add stage at that edge.
  logic pop;
  logic push;

  assign pop = stage1_valid;
  assign push = stage2_valid && !stage2_resolve;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_round
    logic [31:0] product_sum;
    logic [31:0] product_carry;
    logic [31:0] head_sum;
    logic [31:0] head_carry;
    logic [31:0] waiting_sum;
    logic [31:0] waiting_carry;
    logic [31:0] merged_sum;
    logic [31:0] merged_carry;

    assign multiplier_in[ROUND_P2 + pipe] = chunk_data[32 * pipe +: 32];

    // word times PRIME32_2, zero for a resolve pass
    always_ff @(posedge stage1_clk) begin
      if (resolve) begin
        product_sum <= 32'd0;
        product_carry <= 32'd0;
      end else begin
        product_sum <= multiplier_sum[ROUND_P2 + pipe];
        product_carry <= multiplier_carry[ROUND_P2 + pipe];
      end
    end

    // add to the accumulator and rotate
    assign merged_sum = csa_sum(head_sum, head_carry, product_sum);
    assign merged_carry = csa_carry(head_sum, head_carry, product_sum);

    always_ff @(posedge stage2_clk) begin
      rotated[pipe] <= rotate_left(csa_sum(merged_sum, merged_carry, product_carry)
                                   + csa_carry(merged_sum, merged_carry, product_carry), 13);
    end

    // times PRIME32_1 back into the accumulators
    assign multiplier_in[ROUND_P1 + pipe] = rotated[pipe];

    always_ff @(posedge accumulator_clk) begin
      if (block_start) begin
        head_sum <= start_value(pipe, 0);
        head_carry <= 32'd0;
        waiting_sum <= start_value(pipe, 1);
        waiting_carry <= 32'd0;
      end else begin
        if (pop && push) begin
          head_sum <= multiplier_sum[ROUND_P1 + pipe];
          head_carry <= multiplier_carry[ROUND_P1 + pipe];
        end else if (pop) begin
          head_sum <= waiting_sum;
          head_carry <= waiting_carry;
        end
        if (push && !pop) begin
          waiting_sum <= multiplier_sum[ROUND_P1 + pipe];
          waiting_carry <= multiplier_carry[ROUND_P1 + pipe];
        end
      end
    end
  end

  // handover entry
  typedef enum logic [2:0] {
    ENTRY_EMPTY,
    ENTRY_WAIT,
    ENTRY_FIRST,
    ENTRY_SECOND,
    ENTRY_FULL
  } entry_state_t;

  entry_state_t entry_state;
  logic         entry_merging;
  logic         entry_take;
  logic         final_idle;
  logic [31:0]  entry_sum;
  logic [31:0]  entry_carry;
  logic [119:0] entry_tail;
  logic [1:0]   entry_words;
  logic [1:0]   entry_bytes;
  logic [1:0]   entry_index;

  assign entry_free = entry_state == ENTRY_EMPTY;
  assign entry_merging = entry_state == ENTRY_FIRST || entry_state == ENTRY_SECOND;
  assign entry_take = entry_state == ENTRY_FULL && final_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= ENTRY_EMPTY;
    end else begin
      case (entry_state)
        ENTRY_EMPTY: begin
          if (resolve_first) begin
            entry_state <= ENTRY_WAIT;
          end else if (handover) begin
            entry_state <= ENTRY_FULL;
          end
        end
        ENTRY_WAIT: entry_state <= ENTRY_FIRST;
        ENTRY_FIRST: entry_state <= ENTRY_SECOND;
        ENTRY_SECOND: entry_state <= ENTRY_FULL;
        default: begin
          if (final_idle) begin
            entry_state <= ENTRY_EMPTY;
          end
        end
      endcase
    end
  end

  // The two resolve passes leave the rotated accumulators in the pipeline registers
  // two and three cycles after the handover, and each merge step adds two of them,
  // since rotl(v, n) = rotl(rotl(v, 13), n - 13).
  logic [31:0] merge_term [2];
  logic [31:0] merge_sum [2];
  logic [31:0] merge_carry [2];

  assign merge_term[0] = entry_state == ENTRY_FIRST ? rotate_left(rotated[0], 20) : rotate_left(rotated[0], 31);
  assign merge_term[1] = entry_state == ENTRY_FIRST ? rotate_left(rotated[1], 26) : rotate_left(rotated[1], 5);
  assign merge_sum[0] = csa_sum(entry_sum, entry_carry, merge_term[0]);
  assign merge_carry[0] = csa_carry(entry_sum, entry_carry, merge_term[0]);
  assign merge_sum[1] = csa_sum(merge_sum[0], merge_carry[0], merge_term[1]);
  assign merge_carry[1] = csa_carry(merge_sum[0], merge_carry[0], merge_term[1]);

  logic entry_clk;

  lfa_clock_gate u_entry_gate (
    .clk(clk),
    .enable(handover || entry_merging),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (entry_merging) begin
      entry_sum <= merge_sum[1];
      entry_carry <= merge_carry[1];
    end else begin
      entry_sum <= long_block ? 32'd0 : PRIME32_5;
      entry_carry <= 32'(final_length);
      entry_tail <= row_bytes[4] ? row_data[247:128] : row_data[119:0];
      entry_words <= row_bytes[3:2];
      entry_bytes <= row_bytes[1:0];
      entry_index <= row_index;
    end
  end

  // tail rounds and avalanche
  typedef enum logic [2:0] {
    FINAL_IDLE,
    FINAL_NEXT,
    FINAL_MULTIPLY,
    WORD_ADD,
    BYTE_ADD,
    AVALANCHE_SHIFT,
    FINAL_OUTPUT
  } final_state_t;

  final_state_t final_state;
  final_state_t multiply_return;
  logic [1:0]   tail_words;
  logic [1:0]   tail_bytes;
  logic [1:0]   final_index;
  logic [119:0] tail;
  logic [31:0]  multiplicand;
  logic [31:0]  multiplier;
  logic [31:0]  partial_sum;
  logic [31:0]  partial_carry;
  logic [31:0]  total;

  assign final_idle = final_state == FINAL_IDLE;

  // h, or the product so far
  assign total = partial_sum + partial_carry;

  // The tail multiplies are sequential, four multiplier bits a step, and accumulate
  // in carry-save form. A constant takes eight steps and a tail byte, put in as the
  // multiplier, takes two, because the steps stop once the remaining multiplier bits
  // are zero. A word or byte product is accumulated on top of h, which gives the
  // h + x * PRIME32_3 (or PRIME32_5) of the tail rounds without an adder of its own.
  logic [31:0] step_term [4];
  logic [31:0] step_sum [4];
  logic [31:0] step_carry [4];

  for (genvar b = 0; b < 4; b++) begin : g_step_term
    assign step_term[b] = multiplier[b] ? multiplicand << b : 32'd0;
  end

  assign step_sum[0] = csa_sum(partial_sum, partial_carry, step_term[0]);
  assign step_carry[0] = csa_carry(partial_sum, partial_carry, step_term[0]);
  assign step_sum[1] = csa_sum(step_term[1], step_term[2], step_term[3]);
  assign step_carry[1] = csa_carry(step_term[1], step_term[2], step_term[3]);
  assign step_sum[2] = csa_sum(step_sum[0], step_carry[0], step_sum[1]);
  assign step_carry[2] = csa_carry(step_sum[0], step_carry[0], step_sum[1]);
  assign step_sum[3] = csa_sum(step_sum[2], step_carry[2], step_carry[1]);
  assign step_carry[3] = csa_carry(step_sum[2], step_carry[2], step_carry[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_state <= FINAL_IDLE;
    end else begin
      case (final_state)
        FINAL_IDLE: begin
          if (entry_take) begin
            final_state <= FINAL_NEXT;
          end
        end
        FINAL_NEXT: final_state <= FINAL_MULTIPLY;
        FINAL_MULTIPLY: begin
          if (multiplier[31:4] == 28'd0) begin
            final_state <= multiply_return;
          end
        end
        WORD_ADD: final_state <= FINAL_MULTIPLY;
        BYTE_ADD: final_state <= FINAL_MULTIPLY;
        AVALANCHE_SHIFT: final_state <= FINAL_MULTIPLY;
        default: final_state <= FINAL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (final_state)
      FINAL_NEXT: begin
        if (tail_words != 2'd0) begin
          multiply_return <= WORD_ADD;
        end else if (tail_bytes != 2'd0) begin
          multiply_return <= BYTE_ADD;
        end else begin
          multiply_return <= AVALANCHE_SHIFT;
        end
      end
      WORD_ADD: multiply_return <= FINAL_NEXT;
      BYTE_ADD: multiply_return <= FINAL_NEXT;
      AVALANCHE_SHIFT: multiply_return <= FINAL_OUTPUT;
      default: begin
      end
    endcase
  end

  logic final_clk;

  lfa_clock_gate u_final_gate (
    .clk(clk),
    .enable(entry_take || !final_idle),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    case (final_state)
      FINAL_IDLE: begin
        partial_sum <= entry_sum;
        partial_carry <= entry_carry;
        tail <= entry_tail;
        tail_words <= entry_words;
        tail_bytes <= entry_bytes;
        final_index <= entry_index;
      end
      FINAL_NEXT: begin
        if (tail_words != 2'd0) begin
          multiplicand <= tail[31:0];
          multiplier <= PRIME32_3;
        end else if (tail_bytes != 2'd0) begin
          multiplicand <= PRIME32_5;
          multiplier <= {24'd0, tail[7:0]};
        end else begin
          partial_sum <= 32'd0;
          partial_carry <= 32'd0;
          multiplicand <= total ^ (total >> 15);
          multiplier <= PRIME32_2;
        end
      end
      FINAL_MULTIPLY: begin
        partial_sum <= step_sum[3];
        partial_carry <= step_carry[3];
        multiplicand <= multiplicand << 4;
        multiplier <= multiplier >> 4;
      end
      WORD_ADD: begin
        partial_sum <= 32'd0;
        partial_carry <= 32'd0;
        multiplicand <= rotate_left(total, 17);
        multiplier <= PRIME32_4;
        tail <= tail >> 32;
        tail_words <= tail_words - 2'd1;
      end
      BYTE_ADD: begin
        partial_sum <= 32'd0;
        partial_carry <= 32'd0;
        multiplicand <= rotate_left(total, 11);
        multiplier <= PRIME32_1;
        tail <= tail >> 8;
        tail_bytes <= tail_bytes - 2'd1;
      end
      AVALANCHE_SHIFT: begin
        partial_sum <= 32'd0;
        partial_carry <= 32'd0;
        multiplicand <= total ^ (total >> 13);
        multiplier <= PRIME32_3;
      end
      default: begin
      end
    endcase
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= final_state == FINAL_OUTPUT;
    end
  end

  always_ff @(posedge clk) begin
    if (final_state == FINAL_OUTPUT) begin
      result_hash <= total ^ (total >> 16);
      result_index <= final_index;
    end
  end

endmodule
