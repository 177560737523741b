// Matcher port model with independent raw and sequence streams
module oxpecker_lfa_tb_matcher #(
  parameter int DEPTH = 16384
) (
  input  logic        clk,
  output logic        raw_valid,
  output logic        raw_last,
  output logic        raw_frame_end,
  output logic [63:0] raw_data,
  output logic [3:0]  raw_bytes,
  input  logic        raw_ready,
  output logic        seq_valid,
  output logic        seq_last,
  output logic [47:0] seq_data,
  input  logic        seq_ready
);

  // vectors {frame_end, last, bytes, data} and {last, data}
  logic [69:0] raw_items [DEPTH];
  logic [48:0] seq_items [DEPTH];
  int raw_count = 0;
  int seq_count = 0;

  // progress, read by the bench
  int raw_taken = 0;
  int seq_taken = 0;
  bit enabled = 0;

  // stall settings
  int raw_gap_percent = 0;
  int seq_gap_percent = 0;
  int raw_pause_permille = 0;
  int seq_pause_permille = 0;
  int pause_min = 0;
  int pause_max = 0;

  int unsigned raw_random = 32'h1;
  int unsigned seq_random = 32'h2;
  int raw_pause_left = 0;
  int seq_pause_left = 0;
  bit raw_moved = 0;
  bit seq_moved = 0;

  initial begin
    raw_valid = 0;
    raw_last = 0;
    raw_frame_end = 0;
    raw_data = '0;
    raw_bytes = '0;
    seq_valid = 0;
    seq_last = 0;
    seq_data = '0;
  end

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  task automatic set_stalls(input int unsigned seed, input int lane, input int raw_gap, input int seq_gap,
                            input int raw_pause, input int seq_pause, input int shortest, input int longest);
    // xorshift must never start from zero
    raw_random = (seed * 32'h9E3779B1) ^ (lane * 32'h85EBCA77) ^ 32'h1234_5678;
    seq_random = (seed * 32'hC2B2AE3D) ^ (lane * 32'h27D4EB2F) ^ 32'h8765_4321;
    if (raw_random == 0) raw_random = 1;
    if (seq_random == 0) seq_random = 1;
    raw_gap_percent = raw_gap;
    seq_gap_percent = seq_gap;
    raw_pause_permille = raw_pause;
    seq_pause_permille = seq_pause;
    pause_min = shortest;
    pause_max = longest;
  endtask

  // Returns 0 when a file is missing or holds a different number of items than the case's counts.
  function automatic bit load(input string folder, input int lane, input int raws, input int seqs);
    string raw_file = $sformatf("%s/lane%0d_raw.hex", folder, lane);
    string seq_file = $sformatf("%s/lane%0d_seq.hex", folder, lane);
    int handle;

    if (raws < 1 || raws >= DEPTH || seqs < 1 || seqs >= DEPTH) return 0;
    foreach (raw_items[i]) raw_items[i] = '1;
    foreach (seq_items[i]) seq_items[i] = '1;

    handle = $fopen(raw_file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    handle = $fopen(seq_file, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    $readmemh(raw_file, raw_items);
    $readmemh(seq_file, seq_items);

    // an all-ones entry marks the end of what the file held
    if (raw_items[raws - 1] == '1 || raw_items[raws] != '1) return 0;
    if (seq_items[seqs - 1] == '1 || seq_items[seqs] != '1) return 0;

    raw_count = raws;
    seq_count = seqs;
    raw_taken = 0;
    seq_taken = 0;
    raw_moved = 0;
    seq_moved = 0;
    raw_pause_left = 0;
    seq_pause_left = 0;
    enabled = 0;
    raw_valid = 0;
    seq_valid = 0;
    return 1;
  endfunction

  // Offers the first item of each stream at once, ignoring stalls, so that it is on the port in the
  // cycle that follows the call. The bench calls it at a falling clock edge.
  task automatic start_now();
    enabled = 1;
    if (!raw_valid && raw_taken < raw_count) offer_raw(raw_taken);
    if (!seq_valid && seq_taken < seq_count) offer_seq(seq_taken);
  endtask

  task automatic offer_raw(input int index);
    {raw_frame_end, raw_last, raw_bytes, raw_data} = raw_items[index];
    raw_valid = 1;
  endtask

  task automatic offer_seq(input int index);
    {seq_last, seq_data} = seq_items[index];
    seq_valid = 1;
  endtask

  // Fields carry noise while valid is low, to catch logic that reads them without valid.
  task automatic idle_raw();
    raw_valid = 0;
    raw_data = {next_random(raw_random), next_random(raw_random)};
    raw_bytes = 4'(next_random(raw_random));
    raw_last = next_random(raw_random) % 2 == 0;
    raw_frame_end = next_random(raw_random) % 2 == 0;
  endtask

  task automatic idle_seq();
    seq_valid = 0;
    seq_data = {16'(next_random(seq_random)), next_random(seq_random)};
    seq_last = next_random(seq_random) % 2 == 0;
  endtask

  function automatic bit stall(inout int unsigned state, inout int pause_left, input int gap_percent,
                               input int pause_permille);
    if (pause_left > 0) begin
      pause_left--;
      return 1;
    end
    if (gap_percent > 0 && pick(state, 0, 99) < gap_percent) return 1;
    if (pause_permille > 0 && pick(state, 0, 999) < pause_permille) begin
      pause_left = pick(state, pause_min, pause_max);
      return 1;
    end
    return 0;
  endfunction

  // raw stream
  always begin
    @(posedge clk);
    raw_moved = raw_valid && raw_ready;
    if (raw_moved) raw_taken++;

    @(negedge clk);
    if (raw_moved || !raw_valid) begin
      if (enabled && raw_taken < raw_count
          && !stall(raw_random, raw_pause_left, raw_gap_percent, raw_pause_permille))
        offer_raw(raw_taken);
      else
        idle_raw();
    end
    raw_moved = 0;
  end

  // sequence stream
  always begin
    @(posedge clk);
    seq_moved = seq_valid && seq_ready;
    if (seq_moved) seq_taken++;

    @(negedge clk);
    if (seq_moved || !seq_valid) begin
      if (enabled && seq_taken < seq_count
          && !stall(seq_random, seq_pause_left, seq_gap_percent, seq_pause_permille))
        offer_seq(seq_taken);
      else
        idle_seq();
    end
    seq_moved = 0;
  end

endmodule
