// Top-level self-checking testbench of oxpecker_lfa
module oxpecker_lfa_tb;

  localparam int ITEMS = 32768;
  localparam int WORDS = 16384;
  localparam int FRAMES = 2048;
  localparam int MAX_FAILURES = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_DICT_ID = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C5A4601;
  localparam logic [31:0] CONFIG_BUSY = 32'h100;

  localparam logic [87:0] DEFAULT_HEADER = 88'hAD_40_70_18_4D_22_04;

  // run settings
  string test = "";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 0.9596;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk, so its edges are offset from time zero
  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  // matcher ports
  logic raw_valid [4];
  logic raw_last [4];
  logic raw_frame_end [4];
  logic [63:0] raw_data [4];
  logic [3:0] raw_bytes [4];
  logic raw_ready [4];
  logic seq_valid [4];
  logic seq_last [4];
  logic [47:0] seq_data [4];
  logic seq_ready [4];

  // egress
  logic eg_valid;
  logic eg_last;
  logic eg_ready = 0;
  logic [255:0] eg_data;
  logic [5:0] eg_bytes;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan
  logic scan_en = 0;
  logic [165:0] scan_in = '0;
  logic [165:0] scan_out;

  oxpecker_lfa dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .m0_raw_valid(raw_valid[0]),
    .m0_raw_last(raw_last[0]),
    .m0_raw_frame_end(raw_frame_end[0]),
    .m0_raw_data(raw_data[0]),
    .m0_raw_bytes(raw_bytes[0]),
    .m0_raw_ready(raw_ready[0]),
    .m0_seq_valid(seq_valid[0]),
    .m0_seq_last(seq_last[0]),
    .m0_seq_data(seq_data[0]),
    .m0_seq_ready(seq_ready[0]),
    .m1_raw_valid(raw_valid[1]),
    .m1_raw_last(raw_last[1]),
    .m1_raw_frame_end(raw_frame_end[1]),
    .m1_raw_data(raw_data[1]),
    .m1_raw_bytes(raw_bytes[1]),
    .m1_raw_ready(raw_ready[1]),
    .m1_seq_valid(seq_valid[1]),
    .m1_seq_last(seq_last[1]),
    .m1_seq_data(seq_data[1]),
    .m1_seq_ready(seq_ready[1]),
    .m2_raw_valid(raw_valid[2]),
    .m2_raw_last(raw_last[2]),
    .m2_raw_frame_end(raw_frame_end[2]),
    .m2_raw_data(raw_data[2]),
    .m2_raw_bytes(raw_bytes[2]),
    .m2_raw_ready(raw_ready[2]),
    .m2_seq_valid(seq_valid[2]),
    .m2_seq_last(seq_last[2]),
    .m2_seq_data(seq_data[2]),
    .m2_seq_ready(seq_ready[2]),
    .m3_raw_valid(raw_valid[3]),
    .m3_raw_last(raw_last[3]),
    .m3_raw_frame_end(raw_frame_end[3]),
    .m3_raw_data(raw_data[3]),
    .m3_raw_bytes(raw_bytes[3]),
    .m3_raw_ready(raw_ready[3]),
    .m3_seq_valid(seq_valid[3]),
    .m3_seq_last(seq_last[3]),
    .m3_seq_data(seq_data[3]),
    .m3_seq_ready(seq_ready[3]),
    .eg_valid(eg_valid),
    .eg_last(eg_last),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_bytes(eg_bytes),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  oxpecker_lfa_tb_matcher #(.DEPTH(ITEMS)) u_matcher0 (
    .clk(clk),
    .raw_valid(raw_valid[0]),
    .raw_last(raw_last[0]),
    .raw_frame_end(raw_frame_end[0]),
    .raw_data(raw_data[0]),
    .raw_bytes(raw_bytes[0]),
    .raw_ready(raw_ready[0]),
    .seq_valid(seq_valid[0]),
    .seq_last(seq_last[0]),
    .seq_data(seq_data[0]),
    .seq_ready(seq_ready[0])
  );

  oxpecker_lfa_tb_matcher #(.DEPTH(ITEMS)) u_matcher1 (
    .clk(clk),
    .raw_valid(raw_valid[1]),
    .raw_last(raw_last[1]),
    .raw_frame_end(raw_frame_end[1]),
    .raw_data(raw_data[1]),
    .raw_bytes(raw_bytes[1]),
    .raw_ready(raw_ready[1]),
    .seq_valid(seq_valid[1]),
    .seq_last(seq_last[1]),
    .seq_data(seq_data[1]),
    .seq_ready(seq_ready[1])
  );

  oxpecker_lfa_tb_matcher #(.DEPTH(ITEMS)) u_matcher2 (
    .clk(clk),
    .raw_valid(raw_valid[2]),
    .raw_last(raw_last[2]),
    .raw_frame_end(raw_frame_end[2]),
    .raw_data(raw_data[2]),
    .raw_bytes(raw_bytes[2]),
    .raw_ready(raw_ready[2]),
    .seq_valid(seq_valid[2]),
    .seq_last(seq_last[2]),
    .seq_data(seq_data[2]),
    .seq_ready(seq_ready[2])
  );

  oxpecker_lfa_tb_matcher #(.DEPTH(ITEMS)) u_matcher3 (
    .clk(clk),
    .raw_valid(raw_valid[3]),
    .raw_last(raw_last[3]),
    .raw_frame_end(raw_frame_end[3]),
    .raw_data(raw_data[3]),
    .raw_bytes(raw_bytes[3]),
    .raw_ready(raw_ready[3]),
    .seq_valid(seq_valid[3]),
    .seq_last(seq_last[3]),
    .seq_data(seq_data[3]),
    .seq_ready(seq_ready[3])
  );

  // failures and verdict
  int failures = 0;

  // clk edges and core reset state
  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_acted = 0;
  bit core_held = 0;
  bit core_resetting = 1;

  // unmapped APB addresses
  logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h0FC, 12'h800, 12'hFFC, 12'h006};

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test %s", failures, test);
    $finish;
  endtask

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, reason);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // case vectors
  logic [262:0] egress_items [WORDS];
  logic [31:0] meta [16];
  int word_count = 0;
  int frame_count = 0;
  int frame_first_word [FRAMES];
  int frame_length [FRAMES];
  int frame_header_length [FRAMES];

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic logic [7:0] case_byte(input int frame, input int position);
    logic [262:0] word = egress_items[frame_first_word[frame] + position / 32];
    return word[8 * (position % 32) +: 8];
  endfunction

  function automatic logic [87:0] case_header(input int frame);
    logic [87:0] header = '0;
    for (int i = 0; i < frame_header_length[frame]; i++) header[8 * i +: 8] = case_byte(frame, i);
    return header;
  endfunction

  // Loads egress.hex and meta.hex of a case and splits the expected stream into frames. The header of
  // each frame must follow CONFIG and DICT_ID of the case, and the default one is checked in full.
  task automatic load_expected(input string name);
    string folder = $sformatf("tests/cases/%s", name);
    int length;
    logic [87:0] header;
    logic [7:0] flags;

    case_name = name;
    word_count = 0;
    frame_count = 0;
    if (!file_exists({folder, "/egress.hex"}) || !file_exists({folder, "/meta.hex"})) begin
      fail($sformatf("case %s: egress.hex or meta.hex is missing", name));
      finish_run();
    end
    foreach (meta[i]) meta[i] = '1;
    foreach (egress_items[i]) egress_items[i] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/egress.hex"}, egress_items);

    if (meta[13] == '1 || meta[14] != '1) begin
      fail($sformatf("case %s: meta.hex does not hold exactly 14 items", name));
      finish_run();
    end
    if (meta[8] < 1 || meta[8] >= WORDS || egress_items[meta[8] - 1] == '1 || egress_items[meta[8]] != '1) begin
      fail($sformatf("case %s: egress.hex does not hold the %0d words of meta.hex", name, meta[8]));
      finish_run();
    end
    word_count = meta[8];

    // frames
    length = 0;
    for (int w = 0; w < word_count; w++) begin
      if (length == 0) begin
        if (frame_count == FRAMES) begin
          fail($sformatf("case %s: more than %0d frames", name, FRAMES));
          finish_run();
        end
        frame_first_word[frame_count] = w;
      end
      length += int'(egress_items[w][261:256]);
      if (egress_items[w][262]) begin
        frame_length[frame_count] = length;
        frame_count++;
        length = 0;
      end
    end
    if (length != 0) fail($sformatf("case %s: the last egress word does not end a frame", name));
    if (frame_count != int'(meta[12]))
      fail($sformatf("case %s: %0d frames in egress.hex, meta.hex says %0d", name, frame_count, meta[12]));

    // headers against the case's registers
    for (int f = 0; f < frame_count; f++) begin
      flags = case_byte(f, 4);
      frame_header_length[f] = flags[0] ? 11 : 7;
      header = case_header(f);
      if (header[31:0] != 32'h184D2204)
        fail($sformatf("case %s frame %0d: magic %h", name, f, header[31:0]));
      if (flags != (8'h70 | 8'(meta[9][0])) || header[47:40] != 8'h40 + {meta[9][5:4], 4'h0})
        fail($sformatf("case %s frame %0d: FLG %h BD %h do not follow CONFIG %h", name, f, flags,
                       header[47:40], meta[9]));
      if (flags[0] && header[79:48] != meta[10])
        fail($sformatf("case %s frame %0d: dictionary ID %h, DICT_ID is %h", name, f, header[79:48], meta[10]));
      if (meta[9] == 0 && header[55:0] != DEFAULT_HEADER[55:0])
        fail($sformatf("case %s frame %0d: header %h is not the default one", name, f, header[55:0]));
    end
  endtask

  task automatic load_matchers(input string name);
    string folder = $sformatf("tests/cases/%s", name);
    bit ok [4];
    ok[0] = u_matcher0.load(folder, 0, meta[0], meta[4]);
    ok[1] = u_matcher1.load(folder, 1, meta[1], meta[5]);
    ok[2] = u_matcher2.load(folder, 2, meta[2], meta[6]);
    ok[3] = u_matcher3.load(folder, 3, meta[3], meta[7]);
    foreach (ok[k]) begin
      if (!ok[k]) begin
        fail($sformatf("case %s: lane %0d vectors are missing or disagree with meta.hex", name, k));
        finish_run();
      end
    end
  endtask

  task automatic set_stalls(input int raw_gap, input int seq_gap, input int raw_pause, input int seq_pause,
                            input int shortest, input int longest);
    u_matcher0.set_stalls(seed, 0, raw_gap, seq_gap, raw_pause, seq_pause, shortest, longest);
    u_matcher1.set_stalls(seed, 1, raw_gap, seq_gap, raw_pause, seq_pause, shortest, longest);
    u_matcher2.set_stalls(seed, 2, raw_gap, seq_gap, raw_pause, seq_pause, shortest, longest);
    u_matcher3.set_stalls(seed, 3, raw_gap, seq_gap, raw_pause, seq_pause, shortest, longest);
  endtask

  task automatic start_matchers();
    u_matcher0.start_now();
    u_matcher1.start_now();
    u_matcher2.start_now();
    u_matcher3.start_now();
  endtask

  function automatic bit matchers_done();
    return u_matcher0.raw_taken == u_matcher0.raw_count && u_matcher0.seq_taken == u_matcher0.seq_count
        && u_matcher1.raw_taken == u_matcher1.raw_count && u_matcher1.seq_taken == u_matcher1.seq_count
        && u_matcher2.raw_taken == u_matcher2.raw_count && u_matcher2.seq_taken == u_matcher2.seq_count
        && u_matcher3.raw_taken == u_matcher3.raw_count && u_matcher3.seq_taken == u_matcher3.seq_count;
  endfunction

  // Egress reference. In the plain mode every word is compared with egress.hex. In the rebuilt mode a
  // frame keeps its blocks and end mark but takes one of two headers, header_a or header_b, so that its
  // words are packed again. Until cycle a_until only header_a is allowed, from cycle b_from only
  // header_b, and in between either one. The choice is made from the frame's first word.
  bit rebuild = 0;
  logic [87:0] header_a = '0;
  int header_a_length = 7;
  logic [87:0] header_b = '0;
  int header_b_length = 7;
  longint a_until = 64'h7FFF_FFFF_FFFF_FFFF;
  longint b_from = 64'h7FFF_FFFF_FFFF_FFFF;
  int frames_on_header_b = 0;

  int sink_word = 0;
  int sink_frame = 0;
  int sink_frame_word = 0;
  bit sink_frame_failed = 0;
  logic [87:0] sink_header = '0;
  int sink_header_length = 7;
  bit sink_done = 0;
  int words_taken = 0;
  int frames_taken = 0;

  function automatic logic [262:0] rebuilt_word(input int frame, input int word, input logic [87:0] header,
                                                input int header_length);
    logic [262:0] result = '0;
    int length = frame_length[frame] - frame_header_length[frame] + header_length;
    int position;
    for (int i = 0; i < 32; i++) begin
      position = 32 * word + i;
      if (position < header_length) result[8 * i +: 8] = header[8 * position +: 8];
      else if (position < length)
        result[8 * i +: 8] = case_byte(frame, position - header_length + frame_header_length[frame]);
    end
    result[261:256] = 6'(length - 32 * word > 32 ? 32 : length - 32 * word);
    result[262] = length <= 32 * word + 32;
    return result;
  endfunction

  function automatic bit starts_with(input logic [255:0] data, input logic [87:0] header, input int length);
    for (int i = 0; i < length; i++) if (data[8 * i +: 8] != header[8 * i +: 8]) return 0;
    return 1;
  endfunction

  task automatic sink_restart(input bit rebuilt);
    rebuild = rebuilt;
    sink_word = 0;
    sink_frame = 0;
    sink_frame_word = 0;
    sink_frame_failed = 0;
    sink_done = 0;
    words_taken = 0;
    frames_taken = 0;
  endtask

  // Reports the first difference of each frame only, and picks up again at the next frame, so that one
  // bad block does not hide the rest of the run.
  function automatic void check_word(input logic [262:0] seen);
    logic [262:0] expected;
    int frame_words;
    bit take_b;

    if (sink_done) begin
      fail($sformatf("%s: egress word after the last expected one (bytes %0d last %0d)", case_name,
                     seen[261:256], seen[262]));
      return;
    end

    if (rebuild && sink_frame_word == 0) begin
      if (cycle < a_until) take_b = 0;
      else if (cycle >= b_from) take_b = 1;
      else take_b = starts_with(seen[255:0], header_b, header_b_length);
      if (take_b && cycle >= b_from) frames_on_header_b++;
      sink_header = take_b ? header_b : header_a;
      sink_header_length = take_b ? header_b_length : header_a_length;
    end
    if (rebuild) frame_words = frame_length[sink_frame] - frame_header_length[sink_frame] + sink_header_length;
    else frame_words = frame_length[sink_frame];
    frame_words = (frame_words + 31) / 32;

    if (sink_frame_word >= frame_words) begin
      if (!sink_frame_failed)
        fail($sformatf("%s frame %0d: more than its %0d words", case_name, sink_frame, frame_words));
      sink_frame_failed = 1;
    end else begin
      if (rebuild) expected = rebuilt_word(sink_frame, sink_frame_word, sink_header, sink_header_length);
      else expected = egress_items[frame_first_word[sink_frame] + sink_frame_word];
      if (seen != expected && !sink_frame_failed) begin
        fail($sformatf(
            "%s frame %0d word %0d: got last %0d bytes %0d data %h, expected last %0d bytes %0d data %h",
            case_name, sink_frame, sink_frame_word, seen[262], seen[261:256], seen[255:0], expected[262],
            expected[261:256], expected[255:0]));
        sink_frame_failed = 1;
      end
    end

    sink_word++;
    sink_frame_word++;
    if (seen[262]) begin
      sink_frame++;
      sink_frame_word = 0;
      sink_frame_failed = 0;
    end
    sink_done = sink_frame == frame_count;
  endfunction

  // Egress ready patterns
  typedef enum int {READY_HIGH, READY_PERIODIC, READY_RANDOM} ready_style_t;
  ready_style_t ready_style = READY_HIGH;
  int ready_low_percent = 0;
  int ready_burst_permille = 0;
  int ready_hold_low = 0;
  int unsigned ready_random = 32'h5EED_0001;
  int ready_phase = 0;

  function automatic int unsigned ready_draw();
    ready_random ^= ready_random << 13;
    ready_random ^= ready_random >> 17;
    ready_random ^= ready_random << 5;
    return ready_random;
  endfunction

  always begin
    @(negedge clk);
    ready_phase++;
    if (ready_hold_low > 0) begin
      ready_hold_low--;
      eg_ready = 0;
    end else begin
      case (ready_style)
        READY_HIGH: eg_ready = 1;
        READY_PERIODIC: eg_ready = ready_phase % 4 != 3;
        default: begin
          if (ready_burst_permille > 0 && ready_draw() % 1000 < unsigned'(ready_burst_permille))
            ready_hold_low = 20 + int'(ready_draw() % 200);
          eg_ready = ready_draw() % 100 >= unsigned'(ready_low_percent);
        end
      endcase
    end
  end

  // throughput
  longint first_egress_cycle = -1;
  realtime first_egress_time = 0;
  realtime last_raw_time = 0;
  longint last_egress_cycle = -1;
  longint last_raw_cycle = -1;
  longint traffic_start_cycle = 0;
  longint window_bytes = 0;
  longint egress_window_bytes = 0;
  longint idle_cycles = 0;
  bit traffic_on = 0;

  bit steady_on = 0;
  longint steady_bytes = 0;
  longint steady_totals [$];

  logic eg_hold_valid = 0;
  logic [262:0] eg_hold_word = '0;
  longint frame_done_cycles [$];

  // E1 is the first clk edge that samples rst_n low and R1 the first that samples it high again. Outputs
  // show reset values after E5, and core flops leave reset at R5, so the handshake outputs, eg_last and
  // eg_bytes sampled at E6 up to R5 must be low.
  always @(posedge clk) begin
    bit moved;
    int beat_bytes;

    moved = 0;
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    core_held = (!rst_n && core_low_edges >= 6) || (rst_n && core_high_edges <= 5);
    core_resetting = !rst_n || core_high_edges <= 5;
    if (!rst_n && core_low_edges >= 6) core_acted = 1;

    if (core_acted) begin
      // control outputs are known
      if ($isunknown({eg_valid, raw_ready[0], raw_ready[1], raw_ready[2], raw_ready[3],
                      seq_ready[0], seq_ready[1], seq_ready[2], seq_ready[3]}))
        fail("unknown value on eg_valid or a matcher ready after reset");

      // nothing moves while the core is held in reset
      if (core_held) begin
        for (int k = 0; k < 4; k++) begin
          if (raw_ready[k]) fail($sformatf("m%0d_raw_ready high %0s", k, core_edge_name()));
          if (seq_ready[k]) fail($sformatf("m%0d_seq_ready high %0s", k, core_edge_name()));
        end
        if (eg_valid) fail($sformatf("eg_valid high %0s", core_edge_name()));
        if (eg_last || eg_bytes != 0)
          fail($sformatf("eg_last %0d eg_bytes %0d %0s", eg_last, eg_bytes, core_edge_name()));
      end

      // raw bytes accepted
      for (int k = 0; k < 4; k++) begin
        if (raw_valid[k] && raw_ready[k]) begin
          beat_bytes = raw_last[k] && raw_bytes[k] >= 1 && raw_bytes[k] <= 8 ? int'(raw_bytes[k]) : 8;
          last_raw_cycle = cycle;
          last_raw_time = $realtime;
          if (first_egress_cycle >= 0) window_bytes += beat_bytes;
          if (steady_on) steady_bytes += beat_bytes;
          moved = 1;
        end
        if (seq_valid[k] && seq_ready[k]) moved = 1;
      end
      if (steady_on && traffic_on) steady_totals.push_back(steady_bytes);

      // egress word
      if (eg_valid) begin
        if ($isunknown({eg_last, eg_bytes}))
          fail("unknown value on eg_last or eg_bytes while eg_valid is high");
        if (eg_bytes < 1 || eg_bytes > 32) fail($sformatf("eg_bytes is %0d", eg_bytes));
        if (eg_hold_valid && !core_resetting && {eg_last, eg_bytes, eg_data} != eg_hold_word)
          fail("egress word changed while eg_ready was low");
      end else if (eg_hold_valid && !core_resetting) begin
        fail("eg_valid fell while eg_ready was low");
      end
      eg_hold_valid = eg_valid && !eg_ready;
      eg_hold_word = {eg_last, eg_bytes, eg_data};

      if (eg_valid && eg_ready) begin
        check_word({eg_last, eg_bytes, eg_data});
        if (first_egress_cycle < 0) begin
          first_egress_cycle = cycle;
          first_egress_time = $realtime;
        end else begin
          egress_window_bytes += eg_bytes;
        end
        last_egress_cycle = cycle;
        words_taken++;
        if (eg_last) begin
          frames_taken++;
          frame_done_cycles.push_back(cycle);
        end
        moved = 1;
      end
    end

    // watchdog
    if (moved || !traffic_on) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles == 6000) begin
      fail($sformatf("%s: no transfer on any port for 6000 cycles (egress word %0d of %0d, %s)", case_name,
                     sink_word, word_count, matcher_progress()));
      finish_run();
    end
    if (cycle == 200000) begin
      fail("run passed 200000 clk cycles");
      finish_run();
    end
  end

  function automatic int frames_done_between(input longint from, input longint to);
    int count = 0;
    foreach (frame_done_cycles[i]) if (frame_done_cycles[i] >= from && frame_done_cycles[i] < to) count++;
    return count;
  endfunction

  function automatic string matcher_progress();
    return $sformatf("raw beats %0d/%0d %0d/%0d %0d/%0d %0d/%0d, sequences %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     u_matcher0.raw_taken, u_matcher0.raw_count, u_matcher1.raw_taken, u_matcher1.raw_count,
                     u_matcher2.raw_taken, u_matcher2.raw_count, u_matcher3.raw_taken, u_matcher3.raw_count,
                     u_matcher0.seq_taken, u_matcher0.seq_count, u_matcher1.seq_taken, u_matcher1.seq_count,
                     u_matcher2.seq_taken, u_matcher2.seq_count, u_matcher3.seq_taken, u_matcher3.seq_count);
  endfunction

  function automatic string core_edge_name();
    if (!rst_n) return $sformatf("at E%0d of a core reset", core_low_edges);
    return $sformatf("at R%0d of a core reset", core_high_edges);
  endfunction

  // P1 is the first pclk edge that samples presetn low. APB flops take reset values at P3 and leave
  // reset at R3, so apb_pready sampled at P4 up to R3 must be low.
  int apb_low_edges = 0;
  int apb_high_edges = 1000;
  bit apb_acted = 0;
  bit apb_held = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    apb_held = (!presetn && apb_low_edges >= 4) || (presetn && apb_high_edges <= 3);
    if (!presetn && apb_low_edges >= 4) apb_acted = 1;

    if (apb_acted) begin
      if ($isunknown({apb_pready, apb_pslverr})) fail("unknown value on apb_pready or apb_pslverr after reset");
      if (apb_held && apb_pready)
        fail($sformatf("apb_pready high at %s%0d of an APB reset", presetn ? "R" : "P",
                       presetn ? apb_high_edges : apb_low_edges));
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != 0)
        fail($sformatf("apb_prdata is %h outside a read access phase", apb_prdata));
    end
  end

  // APB master. Every task starts and ends at a falling pclk edge. A transfer must finish with zero
  // wait states unless waits allows more.
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
  endtask

  task automatic apb_complete(output logic [31:0] rdata, output logic slverr, input int waits);
    int waited = 0;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waited++;
      if (waited == 64) begin
        fail($sformatf("APB %0s of %h: no apb_pready after 64 cycles", apb_pwrite ? "write" : "read", apb_paddr));
        break;
      end
    end
    if (waited > waits && waited < 64)
      fail($sformatf("APB %0s of %h: %0d wait states", apb_pwrite ? "write" : "read", apb_paddr, waited));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (!apb_pwrite && apb_pslverr && apb_prdata != 0)
      fail($sformatf("APB read of %h: prdata %h with pslverr", apb_paddr, apb_prdata));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error = 0);
    logic [31:0] rdata;
    logic slverr;
    @(negedge pclk);
    apb_setup(1, address, data);
    apb_complete(rdata, slverr, 0);
    if (slverr !== error)
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, slverr, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error = 0);
    logic slverr;
    @(negedge pclk);
    apb_setup(0, address, 0);
    apb_complete(data, slverr, 0);
    if (slverr !== error) fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Polls a register until the masked value appears, for at most tries reads.
  task automatic apb_wait_for(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      apb_read(address, data);
      if ((data & mask) == (expected & mask)) return;
    end
    fail($sformatf("%s: register %h reads %h, expected %h (mask %h) within %0d reads", what, address, data,
                   expected, mask, tries));
  endtask

  task automatic wait_config_copied(input string what);
    apb_wait_for(ADDR_STATUS, 0, CONFIG_BUSY, 100, {what, ", waiting for CONFIG_BUSY to clear"});
  endtask

  task automatic program_config(input logic [31:0] config_value, input logic [31:0] dict_id);
    apb_write(ADDR_CONFIG, config_value);
    apb_write(ADDR_DICT_ID, dict_id);
    wait_config_copied("programming");
    apb_expect(ADDR_CONFIG, config_value);
    apb_expect(ADDR_DICT_ID, dict_id);
  endtask

  // Both resets low from time zero for 5 pclk cycles (about 50 clk cycles). APB flops leave reset at
  // the third pclk edge after presetn rises, so the first transfer starts after the fourth.
  task automatic release_resets();
    repeat (5) @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge pclk);
  endtask

  task automatic wait_traffic_done();
    forever begin
      @(posedge clk);
      if (sink_done && matchers_done()) break;
    end
    traffic_on = 0;
  endtask

  // No word may follow the last one, and the status snapshots must settle on the case's STATUS and on a
  // FRAME_COUNT from fewest to most, read twice 100 ns apart. The bounds differ only across a reset,
  // where frames that the core had not yet handed to a snapshot may be lost.
  task automatic check_end(input logic [3:0] status, input logic [31:0] fewest, input logic [31:0] most);
    logic [31:0] count;
    logic [31:0] again;
    int tries = 0;

    repeat (16) @(posedge clk);
    apb_read(ADDR_FRAME_COUNT, again);
    do begin
      count = again;
      repeat (10) @(negedge pclk);
      apb_read(ADDR_FRAME_COUNT, again);
      tries++;
    end while ((again != count || count < fewest || count > most) && tries < 40);
    if (again != count || count < fewest || count > most)
      fail($sformatf("FRAME_COUNT reads %0d then %0d at the end, expected %0d to %0d", count, again, fewest, most));
    apb_wait_for(ADDR_STATUS, {28'h0, status}, ~CONFIG_BUSY, 40, "status at the end");
  endtask

  // The raw rate counts the bytes taken from the first egress word to the last raw beat, and the egress
  // rate the bytes that leave after the first word up to the last. A floor of 0 only prints the figure.
  task automatic print_rate(input real raw_floor, input real egress_floor);
    longint span = last_raw_cycle - first_egress_cycle;
    longint egress_span = last_egress_cycle - first_egress_cycle;
    real raw_rate;
    real egress_rate;

    if (first_egress_cycle < 0 || span <= 0 || egress_span <= 0) begin
      fail("no throughput window: the last raw beat was taken before the first egress word left");
      return;
    end
    raw_rate = real'(window_bytes) / real'(span);
    egress_rate = real'(egress_window_bytes) / real'(egress_span);
    $display("FIGURE raw_bytes_per_cycle %.2f", raw_rate);
    $display("FIGURE egress_bytes_per_cycle %.2f", egress_rate);
    $display("FIGURE window_start_ns %.1f", first_egress_time / 1.0ns);
    $display("FIGURE window_end_ns %.1f", last_raw_time / 1.0ns);
    if (raw_rate < raw_floor)
      fail($sformatf("%s: %.2f raw bytes per cycle, below %.2f", case_name, raw_rate, raw_floor));
    if (egress_rate < egress_floor)
      fail($sformatf("%s: %.2f egress bytes per cycle, below %.2f", case_name, egress_rate, egress_floor));
  endtask

  task automatic steady_start();
    steady_bytes = 0;
    steady_totals.delete();
    steady_on = 1;
  endtask

  // The steady rate runs from the cycle in which the raw bytes taken since the case started reach 10% of the
  // case's bytes to the one in which they reach 90%, which leaves out the lanes filling up and draining.
  // Windows of about 1,000 cycles inside it show how much the rate moves from turn to turn.
  task automatic check_steady_rate(input real floor);
    longint total = longint'(meta[13]);
    int low_cycle = -1;
    int high_cycle = -1;
    int span;
    int windows;
    int from;
    int to;
    real rate;
    real window_rate;
    real lowest = 1.0e9;
    real highest = 0.0;

    steady_on = 0;
    if (steady_totals.size() == 0 || steady_totals[$] != total) begin
      fail($sformatf("%s: %0d raw bytes counted for the steady rate, the case sends %0d", case_name,
                     steady_totals.size() == 0 ? 0 : steady_totals[$], total));
      return;
    end
    foreach (steady_totals[i]) begin
      if (low_cycle < 0 && 10 * steady_totals[i] >= total) low_cycle = i;
      if (high_cycle < 0 && 10 * steady_totals[i] >= 9 * total) high_cycle = i;
    end
    span = high_cycle - low_cycle;
    if (span < 1000) begin
      fail($sformatf("%s: the steady window is %0d cycles, too short to measure", case_name, span));
      return;
    end
    rate = 0.8 * real'(total) / real'(span);

    windows = (span + 500) / 1000;
    for (int w = 0; w < windows; w++) begin
      from = low_cycle + w * span / windows;
      to = low_cycle + (w + 1) * span / windows;
      window_rate = real'(steady_totals[to] - steady_totals[from]) / real'(to - from);
      if (window_rate < lowest) lowest = window_rate;
      if (window_rate > highest) highest = window_rate;
    end

    $display("%s: steady rate %.3f raw bytes per cycle, 10%% to 90%% of %0d bytes in cycles %0d to %0d of the case",
             case_name, rate, total, low_cycle, high_cycle);
    $display("%s: %0d windows of about %0d cycles range from %.2f to %.2f raw bytes per cycle", case_name, windows,
             span / windows, lowest, highest);
    if (rate < floor)
      fail($sformatf("%s: steady rate %.3f raw bytes per cycle, below %.2f", case_name, rate, floor));
  endtask

  task automatic print_cycles();
    $display("FIGURE cycles %0d", last_egress_cycle - traffic_start_cycle);
  endtask

  // Runs one case from reset to its end checks.
  task automatic plain_run(input string name, input bit configure, input bit rate, input real raw_floor = 0.0,
                           input real egress_floor = 0.0);
    load_expected(name);
    load_matchers(name);
    release_resets();
    if (configure) program_config(meta[9], meta[10]);
    else if (meta[9] != 0 || meta[10] != 0) fail($sformatf("case %s needs CONFIG and DICT_ID", name));
    sink_restart(0);
    traffic_start_cycle = cycle;
    traffic_on = 1;
    @(negedge clk);
    start_matchers();
    wait_traffic_done();
    if (rate) print_rate(raw_floor, egress_floor);
    print_cycles();
    check_end(meta[11][3:0], meta[12], meta[12]);
  endtask

  // The egress stall holds eg_ready low for 1,000 cycles once half of the words have left, which falls
  // inside a block.
  task automatic egress_stall_run();
    load_expected("incompressible");
    load_matchers("incompressible");
    release_resets();
    sink_restart(0);
    traffic_start_cycle = cycle;
    traffic_on = 1;
    @(negedge clk);
    start_matchers();
    wait (words_taken >= word_count / 2);
    @(negedge clk);
    ready_hold_low = 1000;
    wait_traffic_done();
    print_cycles();
    check_end(meta[11][3:0], meta[12], meta[12]);
  endtask

  // In core_reset the workload runs with the after_reset configuration programmed, so every frame before
  // the reset carries that header. Once a third of the words have left, eg_ready is held low for 60
  // cycles from a cycle that shows a frame's last word, and rst_n falls 30 cycles into that, so the reset
  // finds eg_valid and eg_last high and words in the egress FIFO. rst_n stays low for at least 40 clk
  // cycles, while the APB registers are read back. The after_reset case is offered from the first cycle
  // after rst_n rises and is compared word for word with its own vectors. FRAME_COUNT
  // keeps the frames handed over before the reset. A snapshot takes well under 500 cycles, so every
  // frame that ended 500 cycles before E1 is counted, and none that ended after E5 can be.
  task automatic core_reset_run();
    logic [31:0] after_config;
    logic [31:0] after_dict_id;
    logic [3:0] after_status;
    logic [31:0] after_frames;
    longint fall_cycle;
    int fewest;
    int most;

    load_expected("after_reset");
    header_a = case_header(0);
    header_a_length = frame_header_length[0];
    after_config = meta[9];
    after_dict_id = meta[10];
    after_status = meta[11][3:0];
    after_frames = meta[12];
    if (after_config[0] == 0) fail("case after_reset has no dictionary ID");

    load_expected("workload");
    load_matchers("workload");
    release_resets();
    program_config(after_config, after_dict_id);
    sink_restart(1);
    traffic_start_cycle = cycle;
    traffic_on = 1;
    @(negedge clk);
    start_matchers();

    wait (words_taken >= word_count / 3);
    do @(negedge clk); while (!(eg_valid && eg_last));
    ready_hold_low = 60;
    eg_ready = 0;
    repeat (30) @(negedge clk);
    if (!(eg_valid && eg_last)) fail("the last word of a frame is not waiting when the core reset starts");
    rst_n = 0;
    fall_cycle = cycle;
    fork
      repeat (40) @(negedge clk);
      begin
        apb_expect(ADDR_CONFIG, after_config);
        apb_expect(ADDR_DICT_ID, after_dict_id);
      end
    join
    if (frames_taken == 0) fail("no frame ended before the core reset");
    fewest = frames_done_between(0, fall_cycle + 1 - 500);
    most = frames_done_between(0, fall_cycle + 6);

    // the after_reset case from the first cycle after rst_n rises
    @(negedge clk);
    load_expected("after_reset");
    load_matchers("after_reset");
    sink_restart(0);
    rst_n = 1;
    start_matchers();
    traffic_start_cycle = cycle;
    wait_traffic_done();
    print_cycles();
    apb_expect(ADDR_CONFIG, after_config);
    apb_expect(ADDR_DICT_ID, after_dict_id);

    check_end(after_status, fewest + after_frames, most + after_frames);
  endtask

  // In apb_reset the workload runs with the config case's registers, so its frames carry that header.
  // presetn falls once a quarter of the words have left, an APB read is held in its access phase through
  // the reset, and another read starts in the first cycle after presetn rises. Registers go back to
  // reset values and a copy of the reset configuration goes to the core, which keeps running. A frame
  // whose first word leaves before presetn falls must carry the programmed header. A frame whose first
  // word leaves 1,500 or more clk cycles after CONFIG_BUSY reads 0 again must carry the default one.
  // Its HEADER command waited behind at most four commands and one block in progress (about 650 cycles
  // of 4 KB blocks) and 16 words in the egress FIFO, so its header was chosen after the copy arrived.
  // Frames in between may carry either. FRAME_COUNT restarts from 0 and then counts every frame that
  // ended 500 cycles after presetn fell, and none that ended 500 cycles before it.
  task automatic apb_reset_run();
    logic [31:0] programmed_config;
    logic [31:0] programmed_dict_id;
    logic [31:0] data;
    logic slverr;

    load_expected("config");
    header_a = case_header(0);
    header_a_length = frame_header_length[0];
    programmed_config = meta[9];
    programmed_dict_id = meta[10];

    load_expected("workload");
    header_b = case_header(0);
    header_b_length = frame_header_length[0];
    load_matchers("workload");
    release_resets();
    program_config(programmed_config, programmed_dict_id);
    sink_restart(1);
    traffic_start_cycle = cycle;
    traffic_on = 1;
    @(negedge clk);
    start_matchers();

    wait (words_taken >= word_count / 4);
    @(negedge pclk);
    presetn = 0;
    a_until = cycle;

    // a read held in its access phase from P4 on, which must not complete
    repeat (3) @(negedge pclk);
    apb_setup(0, ADDR_DICT_ID, 0);
    @(negedge pclk);
    apb_penable = 1;
    repeat (8) @(negedge pclk);

    // a read in the first cycle after presetn rises
    presetn = 1;
    apb_setup(0, ADDR_CONFIG, 0);
    apb_complete(data, slverr, 8);
    if (slverr !== 0 || data != 0)
      fail($sformatf("first read after the APB reset: CONFIG %h pslverr %0d", data, slverr));
    apb_expect(ADDR_DICT_ID, 0);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 0, ~CONFIG_BUSY);
    wait_config_copied("after the APB reset");
    b_from = cycle + 1500;

    wait_traffic_done();
    print_cycles();
    if (frames_on_header_b == 0) fail("no frame started late enough to check the reset header");
    check_end(meta[11][3:0], frames_done_between(a_until + 500, cycle + 1),
              frames_done_between(a_until - 500, cycle + 1));
  endtask

  // The apb run checks reset values with a read in the first cycle after presetn rises, then read and
  // write, errors, and the lane_errors case for the STATUS bits and their write-one-to-clear.
  task automatic apb_run();
    logic [31:0] data;
    logic slverr;
    logic [3:0] status;

    load_expected("lane_errors");
    load_matchers("lane_errors");

    repeat (5) @(negedge pclk);
    presetn = 1;
    apb_setup(0, ADDR_ID, 0);
    apb_complete(data, slverr, 8);
    if (slverr !== 0 || data != ID_VALUE) fail($sformatf("first read after reset: ID %h pslverr %0d", data, slverr));
    apb_expect(ADDR_CONFIG, 0);
    apb_expect(ADDR_DICT_ID, 0);
    apb_expect(ADDR_STATUS, 0, ~CONFIG_BUSY);
    apb_expect(ADDR_FRAME_COUNT, 0);
    @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);

    // read and write
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, CONFIG_BUSY, CONFIG_BUSY);
    apb_expect(ADDR_CONFIG, 32'h31);
    apb_write(ADDR_CONFIG, 32'h10);
    apb_expect(ADDR_CONFIG, 32'h10);
    apb_write(ADDR_CONFIG, 32'h0000_0021);
    apb_expect(ADDR_CONFIG, 32'h21);
    apb_write(ADDR_DICT_ID, 32'hFFFF_FFFF);
    apb_expect(ADDR_DICT_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_DICT_ID, 32'hA5A5_5A5A);
    apb_expect(ADDR_DICT_ID, 32'hA5A5_5A5A);
    apb_write(ADDR_DICT_ID, 32'h0000_0001);
    apb_expect(ADDR_DICT_ID, 32'h0000_0001);
    wait_config_copied("register writes");

    // read-only registers and unmapped addresses
    apb_write(ADDR_ID, 32'h1234_5678, 1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_write(ADDR_FRAME_COUNT, 32'h0000_00FF, 1);
    apb_expect(ADDR_FRAME_COUNT, 0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 0, ~CONFIG_BUSY);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
      apb_read(unmapped[i], data, 1);
      if (data != 0) fail($sformatf("APB read of unmapped %h: %h", unmapped[i], data));
    end
    apb_expect(ADDR_CONFIG, 32'h21);
    apb_expect(ADDR_DICT_ID, 32'h0000_0001);

    // bad blocks on every lane, with the case's registers
    program_config(meta[9], meta[10]);
    sink_restart(0);
    traffic_start_cycle = cycle;
    traffic_on = 1;
    @(negedge clk);
    start_matchers();
    wait_traffic_done();
    print_cycles();
    check_end(meta[11][3:0], meta[12], meta[12]);

    // write one to clear, a bit at a time
    status = meta[11][3:0];
    if (status == 0) fail("case lane_errors sets no STATUS bit");
    for (int b = 0; b < 4; b++) begin
      apb_write(ADDR_STATUS, ~(32'h1 << b) & 32'hFFFF_FEF0);
      apb_expect(ADDR_STATUS, {28'h0, status}, 32'hF);
      apb_write(ADDR_STATUS, 32'h1 << b);
      status[b] = 0;
      apb_expect(ADDR_STATUS, {28'h0, status}, ~CONFIG_BUSY);
    end
    apb_write(ADDR_FRAME_COUNT, 32'h0, 1);
    apb_expect(ADDR_FRAME_COUNT, meta[12]);
  endtask

  // Plays a case right after the one before it, on the dealing turns where that one left them, and adds its
  // frames to frames_so_far. The STATUS bits that it sets are cleared after the check.
  task automatic follow_run(input string name, inout int frames_so_far);
    load_expected(name);
    load_matchers(name);
    sink_restart(0);
    traffic_start_cycle = cycle;
    traffic_on = 1;
    @(negedge clk);
    start_matchers();
    wait_traffic_done();
    frames_so_far += int'(meta[12]);
    check_end(meta[11][3:0], frames_so_far, frames_so_far);
    apb_write(ADDR_STATUS, 32'hF);
  endtask

  // In short_frames every turn of a lane holds 683 sequences and two blocks. A lane takes one sequence a cycle
  // and at most one more cycle a block, so four lanes reach 4 x 4100 / 685 = 23.94 raw bytes per cycle, and
  // the specification's 4 KB block every 171 cycles gives 23.95. The floor sits a hundredth below the lower.
  localparam real SHORT_FRAMES_FLOOR = 23.93;

  // The specification gives no rate for frames below 4096 bytes. These floors hold the plan's measured 10.3 and
  // 12.5 raw bytes per cycle, less a margin, against a design change that slows short frames further.
  localparam real FRAMES_600_FLOOR = 10.0;
  localparam real FRAMES_800_FLOOR = 12.0;

  // The short_frames run measures the steady rate of frames of 600 and of 800 bytes, and then of 4100-byte
  // frames, every port offering a beat and a sequence in every cycle. It goes on with beat_counts, whose
  // blocks carry raw_bytes fields that count other bytes than the lane keeps, and then with write_meets_read,
  // where the packer reads a long block of lane 0 while the lane writes the rows of the next one. Every port
  // of write_meets_read runs at full rate but for a few gaps on lane 0's raw stream. These let its hash catch
  // up now and then, so that a short last row can follow a row that waits for a read. Next comes
  // checksum_backlog, where the encoded copy's checksum falls behind the raw copy's on every lane and the
  // raw byte queue fills up to the row that the stopped encoder still reads. It ends with full_lane, during
  // whose first 1,500 cycles eg_ready is held low, so that lane 0 fills up with blocks and its encoder stops
  // with a long literal run loaded.
  task automatic short_frames_run();
    int frames_so_far;

    steady_start();
    plain_run("frames_600", 0, 0);
    check_steady_rate(FRAMES_600_FLOOR);
    frames_so_far = int'(meta[12]);

    steady_start();
    follow_run("frames_800", frames_so_far);
    check_steady_rate(FRAMES_800_FLOOR);

    steady_start();
    follow_run("short_frames", frames_so_far);
    check_steady_rate(SHORT_FRAMES_FLOOR);

    ready_style = READY_RANDOM;
    ready_low_percent = 20;
    set_stalls(10, 10, 2, 2, 20, 80);
    follow_run("beat_counts", frames_so_far);

    ready_style = READY_HIGH;
    set_stalls(0, 0, 0, 0, 0, 0);
    u_matcher0.set_stalls(seed, 0, 5, 0, 0, 0, 0, 0);
    follow_run("write_meets_read", frames_so_far);

    u_matcher0.set_stalls(seed, 0, 0, 0, 0, 0, 0, 0);
    follow_run("checksum_backlog", frames_so_far);

    ready_hold_low = 1500;
    follow_run("full_lane", frames_so_far);
  endtask

  // test selection
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    ready_random = 32'h5EED_0001 ^ (seed * 32'h9E3779B1);
    if (ready_random == 0) ready_random = 1;
    $display("test %s seed %0d clk period %.4f ns", test, seed, period_ns);

    case (test)
      // The workload must reach the specification's 24 raw bytes per cycle, and incompressible 4096-byte
      // blocks need 4104 egress bytes every 171 cycles, which is 24.0 bytes per cycle.
      "workload": plain_run("workload", 0, 1, 24.0);
      "incompressible": plain_run("incompressible", 0, 1, 0.0, 24.0);
      "egress_stall": egress_stall_run();
      "sizes": begin
        ready_style = READY_PERIODIC;
        set_stalls(10, 10, 0, 0, 0, 0);
        plain_run("sizes", 0, 0);
      end
      // Lanes 0 and 2 offer sequences ahead of their raw bytes in violations and behind them in apb, lanes 1
      // and 3 the other way round, so every lane drains a bad block both ways.
      "violations": begin
        ready_style = READY_RANDOM;
        ready_low_percent = 25;
        u_matcher0.set_stalls(seed, 0, 15, 5, 3, 0, 20, 80);
        u_matcher1.set_stalls(seed, 1, 5, 15, 0, 3, 20, 80);
        u_matcher2.set_stalls(seed, 2, 15, 5, 3, 0, 20, 80);
        u_matcher3.set_stalls(seed, 3, 5, 15, 0, 3, 20, 80);
        plain_run("violations", 0, 0);
      end
      "short_frames": short_frames_run();
      "config": plain_run("config", 1, 0);
      "same_lane": plain_run("same_lane", 0, 0);
      "stalls": begin
        // Lanes 0 and 2 offer sequences well before their raw bytes, lanes 1 and 3 the other way round.
        ready_style = READY_RANDOM;
        ready_low_percent = 40;
        ready_burst_permille = 3;
        u_matcher0.set_stalls(seed, 0, 30, 10, 5, 0, 100, 400);
        u_matcher1.set_stalls(seed, 1, 10, 30, 0, 10, 100, 400);
        u_matcher2.set_stalls(seed, 2, 30, 10, 5, 0, 100, 400);
        u_matcher3.set_stalls(seed, 3, 10, 30, 0, 10, 100, 400);
        plain_run("stalls", 0, 0);
      end
      "core_reset": core_reset_run();
      "apb_reset": apb_reset_run();
      "apb": begin
        ready_style = READY_RANDOM;
        ready_low_percent = 10;
        u_matcher0.set_stalls(seed, 0, 5, 15, 0, 3, 20, 80);
        u_matcher1.set_stalls(seed, 1, 15, 5, 3, 0, 20, 80);
        u_matcher2.set_stalls(seed, 2, 5, 15, 0, 3, 20, 80);
        u_matcher3.set_stalls(seed, 3, 15, 5, 3, 0, 20, 80);
        apb_run();
      end
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
