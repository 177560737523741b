`timescale 1ps / 100fs

// Status crossing under core resets swept around a capture
module lfa_status_cdc_tb;
  import lfa_pkg::*;

  // sweep
  // Reset starts cover more than one handshake round (6 pclk cycles, 63 clk cycles) after a capture.
  localparam int START_STEPS = 72;
  localparam int LENGTH_MIN = 8;
  localparam int LENGTH_MAX = 24;
  localparam int PHASE_STEPS = 40;
  localparam int WARMUP_CAPTURES = 3;
  localparam int OBSERVED_SAMPLES = 8;
  localparam int FRAME_GAP_MIN = 4;
  localparam int FRAME_GAP_SPREAD = 7;
  localparam int REPORT_LIMIT = 3;

  // The top's reset path has two synchronizer flops, a distribution register and a register at the level's
  // edge, so the pin is seen by the core flops four clk edges after it is first sampled.
  localparam int RESET_PATH = 4;

  real clk_period = 959.6;
  real pclk_period = 10000.0;
  real round_time;
  int only_start = -1;
  int only_length = -1;
  int only_phase = -1;
  bit trace = 1'b0;

  // clocks
  // Both clocks stop between cases and restart from the case origin, so that each case sets its own phase.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic clocks_on = 1'b0;
  realtime origin = 0.0;
  realtime pclk_offset = 0.0;

  initial begin
    forever begin
      wait (clocks_on);
      for (int n = 0; clocks_on; n++) begin
        #(origin + clk_period / 2.0 + n * clk_period - $realtime);
        clk = 1'b1;
        #(clk_period / 2.0);
        clk = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      for (int n = 0; clocks_on; n++) begin
        #(origin + pclk_offset + n * pclk_period - $realtime);
        pclk = 1'b1;
        #(pclk_period / 2.0);
        pclk = 1'b0;
      end
    end
  end

  // resets
  logic core_reset_pin = 1'b0;
  logic [RESET_PATH-1:0] core_reset_path = '0;
  logic core_reset_n;
  logic apb_reset_n = 1'b0;

  always @(posedge clk) begin
    core_reset_path <= {core_reset_path[RESET_PATH-2:0], core_reset_pin};
  end

  assign core_reset_n = core_reset_path[RESET_PATH-1];

  // stimulus
  logic stimulus_on = 1'b0;
  logic frame_done = 1'b0;
  logic [NUM_LANES-1:0] lane_seq_error = '0;
  int frame_gap = 0;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // one frame every 4 to 10 cycles, 7 on average
  always @(posedge clk) begin
    if (!stimulus_on) begin
      frame_done <= 1'b0;
      lane_seq_error <= '0;
      frame_gap <= FRAME_GAP_MIN;
    end else begin
      random_state = next_random(random_state);
      frame_done <= frame_gap == 0;
      frame_gap <= frame_gap == 0 ? FRAME_GAP_MIN + int'(random_state[31:24] % FRAME_GAP_SPREAD) : frame_gap - 1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_seq_error[lane] <= random_state[6*lane +: 6] == 6'd0;
      end
    end
  end

  // design under test
  logic snapshot_valid;
  logic [NUM_LANES-1:0] snapshot_errors;
  logic [31:0] snapshot_frames;

  lfa_status_cdc dut (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .lane_seq_error(lane_seq_error),
    .frame_done(frame_done),
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .snapshot_valid(snapshot_valid),
    .snapshot_errors(snapshot_errors),
    .snapshot_frames(snapshot_frames)
  );

  // case state
  logic case_active = 1'b0;
  int case_start = 0;
  int case_length = 0;
  int case_phase = 0;
  realtime load_times[$];
  realtime capture_times[$];
  longint capture_marks[$];
  realtime reset_edges[$];
  longint reset_delivered[$];
  realtime sample_times[$];
  longint sample_marks[$];
  realtime sample_captures[$];
  longint sample_counts[$];
  realtime error_events[NUM_LANES][$];
  bit error_optional[NUM_LANES][$];
  longint delivered = 0;
  longint summed = 0;
  int captures = 0;
  int request_rises = 0;
  int request_answers = 0;
  realtime request_rise_time = 0.0;
  realtime valid_rise_time = 0.0;
  realtime reset_end_time = -1.0;
  realtime deadline = 0.0;
  bit deadline_armed = 1'b0;
  bit core_out_of_reset = 1'b0;
  bit case_fail_a_valid;
  bit case_fail_a_edge;
  bit case_fail_b;
  bit case_fail_c_stall;
  bit case_fail_c_phase;
  bit case_fail_d;

  // totals
  int cases_run = 0;
  int samples_total = 0;
  int captures_total = 0;
  longint a_valid_loads = 0;
  int a_valid_cases = 0;
  longint a_edge_loads = 0;
  int a_edge_cases = 0;
  longint b_repeats = 0;
  longint b_unrequested = 0;
  int b_cases = 0;
  longint c_stalls = 0;
  int c_stall_cases = 0;
  longint c_phase_samples = 0;
  int c_phase_cases = 0;
  longint d_overcount_epochs = 0;
  longint d_beyond_epochs = 0;
  longint d_errors_lost = 0;
  longint d_errors_phantom = 0;
  int d_cases = 0;
  longint frames_delivered_total = 0;
  longint frames_lost_total = 0;
  longint frames_allowed_total = 0;
  realtime recovery_worst = 0.0;
  realtime gap_worst = 0.0;
  realtime margin_worst = 1.0e9;
  string margin_case = "";
  int reported_a = 0;
  int reported_a_edge = 0;
  int reported_b = 0;
  int reported_c = 0;
  int reported_d = 0;

  function automatic realtime since_origin(realtime t);
    return t - origin;
  endfunction

  function automatic string case_name();
    return $sformatf("start %0d length %0d phase %0d (pclk offset %0.1f ps)", case_start, case_length, case_phase,
      pclk_offset);
  endfunction

  // A snapshot is the one loaded by the last capture strictly before its sampling edge, because at a common
  // edge the APB flops take the old value.
  function automatic int capture_before(realtime t);
    int found = -1;
    foreach (capture_times[i]) begin
      if (capture_times[i] < t) begin
        found = i;
      end
    end
    return found;
  endfunction

  function automatic bit sampled_after(realtime t);
    int index;
    if (sample_times.size() == 0) begin
      return 1'b0;
    end
    index = capture_before(sample_times[$]);
    return index >= 0 && capture_times[index] >= t;
  endfunction

  // core side
  always @(posedge clk) begin
    if (case_active) begin
      if (dut.capture) begin
        captures++;
        captures_total++;
        capture_times.push_back($realtime);
        capture_marks.push_back(delivered);
        if (load_times.size() == 0 || load_times[$] != $realtime) begin
          load_times.push_back($realtime);
        end
        if (request_rises == 0) begin
          b_unrequested++;
          report_b($sformatf("capture at %0.1f ps with no request since the APB reset", since_origin($realtime)));
        end else begin
          request_answers++;
          if (request_answers > 1) begin
            b_repeats++;
            report_b($sformatf("request raised at %0.1f ps answered again by the capture at %0.1f ps (answer %0d)",
              since_origin(request_rise_time), since_origin($realtime), request_answers));
          end
        end
        if (trace) begin
          $display("trace %0.1f capture (request_sync %b acknowledge %b core_reset_n %b)", since_origin($realtime),
            dut.request_sync, dut.acknowledge, core_reset_n);
        end
      end

      if (core_reset_n && frame_done) begin
        delivered++;
        if (trace) begin
          $display("trace %0.1f frame %0d", since_origin($realtime), delivered);
        end
      end
      if (core_reset_n) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (lane_seq_error[lane]) begin
            error_events[lane].push_back($realtime);
            error_optional[lane].push_back(1'b0);
          end
        end
      end

      // Every error event not yet handed over may be lost at a core reset, and those of a snapshot in
      // flight may still arrive, so they become optional.
      if (!core_reset_n && core_out_of_reset) begin
        reset_edges.push_back($realtime);
        reset_delivered.push_back(delivered);
        deadline_armed = 1'b0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          foreach (error_optional[lane][i]) begin
            error_optional[lane][i] = 1'b1;
          end
        end
        if (trace) begin
          $display("trace %0.1f core flops enter reset", since_origin($realtime));
        end
      end
      if (core_reset_n && !core_out_of_reset) begin
        reset_end_time = $realtime;
        deadline = $realtime + 2.0 * round_time;
        deadline_armed = apb_reset_n;
        if (trace) begin
          $display("trace %0.1f core flops leave reset", since_origin($realtime));
        end
      end
      core_out_of_reset = core_reset_n;
    end
  end

  // any change of the snapshot outputs is a load as well
  always @(snapshot_frames or snapshot_errors) begin
    if (case_active && (load_times.size() == 0 || load_times[$] != $realtime)) begin
      load_times.push_back($realtime);
    end
  end

  // APB side
  always @(posedge dut.request) begin
    if (case_active) begin
      request_rises++;
      request_answers = 0;
      request_rise_time = $realtime;
      if (trace) begin
        $display("trace %0.1f request rises (acknowledge %b acknowledge_sync %b)", since_origin($realtime),
          dut.acknowledge, dut.acknowledge_sync);
      end
    end
  end

  always @(negedge dut.request) begin
    if (case_active && trace) begin
      $display("trace %0.1f request falls", since_origin($realtime));
    end
  end

  always @(dut.acknowledge) begin
    if (case_active && trace) begin
      $display("trace %0.1f acknowledge %b", since_origin($realtime), dut.acknowledge);
    end
  end

  always @(dut.acknowledge_sync) begin
    if (case_active && trace) begin
      $display("trace %0.1f acknowledge_sync %b", since_origin($realtime), dut.acknowledge_sync);
    end
  end

  always @(posedge snapshot_valid) begin
    valid_rise_time = $realtime;
  end

  // The checks of a sampling edge run 1 ps after it, so that a load at the same edge is already recorded.
  logic sample_valid;
  logic sample_out_of_reset;
  logic [31:0] sample_frames;
  logic [NUM_LANES-1:0] sample_errors;
  realtime sample_edge;

  always @(posedge pclk) begin
    sample_valid = snapshot_valid;
    sample_out_of_reset = apb_reset_n;
    sample_frames = snapshot_frames;
    sample_errors = snapshot_errors;
    sample_edge = $realtime;
    #1;
    if (case_active && sample_out_of_reset && sample_valid) begin
      check_sample(sample_edge, valid_rise_time, sample_frames, sample_errors);
    end
    if (case_active && deadline_armed && sample_edge > deadline) begin
      c_stall(sample_edge);
    end
  end

  task automatic check_sample(realtime edge_time, realtime valid_time, logic [31:0] frames,
      logic [NUM_LANES-1:0] errors);
    int capture_index;
    realtime capture_time;
    longint mark;
    realtime previous_sample;
    bit loaded_in_valid = 1'b0;
    bit loaded_near_edge = 1'b0;

    samples_total++;
    previous_sample = sample_times.size() > 0 ? sample_times[$] : origin;
    capture_index = capture_before(edge_time);
    capture_time = capture_index >= 0 ? capture_times[capture_index] : origin;
    mark = capture_index >= 0 ? capture_marks[capture_index] : 0;
    sample_times.push_back(edge_time);
    sample_marks.push_back(mark);
    sample_captures.push_back(capture_time);
    sample_counts.push_back(frames);
    if (trace) begin
      $display("trace %0.1f sample frames %0d errors %b (valid since %0.1f, capture %0.1f)",
        since_origin(edge_time), frames, errors, since_origin(valid_time), since_origin(capture_time));
    end

    // loads inside the read cycle
    foreach (load_times[i]) begin
      if (load_times[i] <= edge_time && edge_time - load_times[i] < margin_worst) begin
        margin_worst = edge_time - load_times[i];
        margin_case = case_name();
      end
      if (load_times[i] >= valid_time && load_times[i] <= edge_time) begin
        string text = $sformatf("snapshot loaded at %0.1f ps while snapshot_valid is high (%0.1f ps to %0.1f ps), %0.1f ps before the sampling edge",
          since_origin(load_times[i]), since_origin(valid_time), since_origin(edge_time), edge_time - load_times[i]);
        loaded_in_valid = 1'b1;
        a_valid_loads++;
        if (reported_a < REPORT_LIMIT) begin
          $display("check a: %s: %s", case_name(), text);
        end
        reported_a++;
        if (load_times[i] > edge_time - clk_period) begin
          loaded_near_edge = 1'b1;
          a_edge_loads++;
          if (reported_a_edge < REPORT_LIMIT) begin
            $display("check a: %s: %s", case_name(), text);
          end
          reported_a_edge++;
        end
      end
    end
    if (loaded_in_valid) begin
      case_fail_a_valid = 1'b1;
      if (reset_end_time >= 0.0 && edge_time > reset_end_time + 2.0 * round_time) begin
        c_phase_samples++;
        case_fail_c_phase = 1'b1;
        report_c($sformatf("snapshot sampled at %0.1f ps still loaded inside the read cycle, %0.1f ns after the core left reset",
          since_origin(edge_time), (edge_time - reset_end_time) / 1000.0));
      end
    end
    if (loaded_near_edge) begin
      case_fail_a_edge = 1'b1;
    end

    // stall watch
    if (edge_time - previous_sample > gap_worst && (reset_end_time < 0.0 || previous_sample > reset_end_time)) begin
      gap_worst = edge_time - previous_sample;
    end
    if (reset_end_time >= 0.0 && previous_sample <= reset_end_time && edge_time > reset_end_time
        && reset_edges.size() > 0 && edge_time - reset_end_time > recovery_worst) begin
      recovery_worst = edge_time - reset_end_time;
    end
    if (core_out_of_reset) begin
      deadline = edge_time + round_time;
      if (reset_end_time >= 0.0 && reset_end_time + 2.0 * round_time > deadline) begin
        deadline = reset_end_time + 2.0 * round_time;
      end
      deadline_armed = 1'b1;
    end

    // frames never exceed those delivered before the capture
    summed += frames;
    if (summed > mark) begin
      case_fail_d = 1'b1;
      report_d($sformatf("%0d frames summed by the sample at %0.1f ps, only %0d delivered before its capture at %0.1f ps",
        summed, since_origin(edge_time), mark, since_origin(capture_time)));
    end

    // error events
    // An event enters the snapshot at the second clk edge after it is sampled, so events within 2.5 clk
    // periods before the capture may go to either snapshot.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bit backed = 1'b0;
      realtime settled = capture_time - 2.5 * clk_period;
      foreach (error_events[lane][i]) begin
        if (error_events[lane][i] < capture_time) begin
          backed = 1'b1;
        end
      end
      if (errors[lane] && !backed) begin
        d_errors_phantom++;
        case_fail_d = 1'b1;
        report_d($sformatf("lane %0d error bit in the sample at %0.1f ps with no event before its capture at %0.1f ps",
          lane, since_origin(edge_time), since_origin(capture_time)));
      end
      if (!errors[lane]) begin
        foreach (error_events[lane][i]) begin
          if (error_events[lane][i] < settled && !error_optional[lane][i]) begin
            d_errors_lost++;
            case_fail_d = 1'b1;
            report_d($sformatf("lane %0d error event at %0.1f ps missing from the sample at %0.1f ps (capture at %0.1f ps)",
              lane, since_origin(error_events[lane][i]), since_origin(edge_time), since_origin(capture_time)));
          end
        end
      end
      while (error_events[lane].size() > 0 && error_events[lane][0] < settled) begin
        void'(error_events[lane].pop_front());
        void'(error_optional[lane].pop_front());
      end
      if (errors[lane]) begin
        foreach (error_events[lane][i]) begin
          if (error_events[lane][i] < capture_time) begin
            error_optional[lane][i] = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic c_stall(realtime edge_time);
    c_stalls++;
    case_fail_c_stall = 1'b1;
    deadline_armed = 1'b0;
    report_c($sformatf("no snapshot by %0.1f ps (last sample at %0.1f ps, core left reset at %0.1f ps)",
      since_origin(edge_time), sample_times.size() > 0 ? since_origin(sample_times[$]) : -1.0,
      since_origin(reset_end_time)));
  endtask

  // reports
  task automatic report_b(string text);
    case_fail_b = 1'b1;
    if (reported_b < REPORT_LIMIT) begin
      $display("check b: %s: %s", case_name(), text);
    end
    reported_b++;
  endtask

  task automatic report_c(string text);
    if (reported_c < REPORT_LIMIT) begin
      $display("check c: %s: %s", case_name(), text);
    end
    reported_c++;
  endtask

  task automatic report_d(string text);
    if (reported_d < REPORT_LIMIT) begin
      $display("check d: %s: %s", case_name(), text);
    end
    reported_d++;
  endtask

  // waits
  task automatic wait_samples(int count, realtime limit);
    int target = sample_times.size() + count;
    while (sample_times.size() < target && $realtime < limit) begin
      @(posedge pclk);
    end
  endtask

  // one case
  task automatic run_case(int start, int length, int phase);
    realtime limit;
    realtime stop_time;
    longint allowance = 0;
    longint lost;

    case_start = start;
    case_length = length;
    case_phase = phase;
    load_times.delete();
    capture_times.delete();
    capture_marks.delete();
    reset_edges.delete();
    reset_delivered.delete();
    sample_times.delete();
    sample_marks.delete();
    sample_captures.delete();
    sample_counts.delete();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      error_events[lane].delete();
      error_optional[lane].delete();
    end
    delivered = 0;
    summed = 0;
    captures = 0;
    request_rises = 0;
    request_answers = 0;
    reset_end_time = -1.0;
    deadline_armed = 1'b0;
    core_out_of_reset = 1'b0;
    case_fail_a_valid = 1'b0;
    case_fail_a_edge = 1'b0;
    case_fail_b = 1'b0;
    case_fail_c_stall = 1'b0;
    case_fail_c_phase = 1'b0;
    case_fail_d = 1'b0;
    random_state = 32'h9E3779B9 ^ (start << 16) ^ (length << 8) ^ phase;

    // both domains start in reset
    origin = $realtime + 1000.0;
    pclk_offset = phase * pclk_period / PHASE_STEPS;
    case_active = 1'b1;
    clocks_on = 1'b1;
    fork
      begin
        repeat (4) @(posedge pclk);
        apb_reset_n <= 1'b1;
        @(posedge pclk);
        deadline = $realtime + 2.0 * round_time;
        deadline_armed = 1'b1;
      end
      begin
        repeat (10) @(posedge clk);
        core_reset_pin <= 1'b1;
      end
    join
    stimulus_on = 1'b1;

    // swept reset around a capture
    limit = $realtime + 6.0 * round_time;
    do begin
      @(negedge clk);
    end while (!(dut.capture && captures >= WARMUP_CAPTURES - 1) && $realtime < limit);
    if (trace) begin
      $display("trace %0.1f capture at the next clk edge, core reset pin low %0d cycles later for %0d", since_origin($realtime),
        start, length);
    end
    repeat (start) @(negedge clk);
    core_reset_pin = 1'b0;
    repeat (length) @(negedge clk);
    core_reset_pin = 1'b1;
    repeat (RESET_PATH + 1) @(posedge clk);

    // recovery and phase
    wait_samples(OBSERVED_SAMPLES, $realtime + (2.0 + OBSERVED_SAMPLES) * round_time);

    // tail, until a capture after the last event has been sampled
    stimulus_on = 1'b0;
    repeat (2) @(posedge clk);
    stop_time = $realtime;
    limit = $realtime + 3.0 * round_time;
    while (!sampled_after(stop_time + 3.0 * clk_period) && $realtime < limit) begin
      @(posedge pclk);
    end
    repeat (2) @(posedge pclk);

    // frame count against the loss a core reset allows
    // The case is cut at each core reset into epochs, and a snapshot belongs to the epoch of its capture.
    // The frames delivered in an epoch before the capture of the last snapshot sampled ahead of the reset must
    // all be summed, those delivered after it may be lost (still counted in the core, or in a snapshot in
    // flight), and the last epoch loses none.
    for (int epoch = 0; epoch <= reset_edges.size(); epoch++) begin
      realtime epoch_start = epoch == 0 ? origin : reset_edges[epoch-1];
      realtime epoch_end = epoch == reset_edges.size() ? $realtime : reset_edges[epoch];
      longint delivered_before = epoch == 0 ? 0 : reset_delivered[epoch-1];
      longint delivered_in = (epoch == reset_edges.size() ? delivered : reset_delivered[epoch]) - delivered_before;
      longint required = delivered_in;
      longint counted = 0;
      foreach (sample_times[i]) begin
        if (sample_captures[i] > epoch_start && sample_captures[i] <= epoch_end) begin
          counted += sample_counts[i];
        end
      end
      if (epoch < reset_edges.size()) begin
        required = 0;
        foreach (sample_times[i]) begin
          if (sample_times[i] <= epoch_end && sample_captures[i] > epoch_start) begin
            required = sample_marks[i] - delivered_before;
          end
        end
      end
      allowance += delivered_in - required;
      if (trace) begin
        $display("trace epoch %0d: %0d frames delivered, %0d summed, %0d required", epoch, delivered_in, counted, required);
      end
      if (counted > delivered_in) begin
        d_overcount_epochs++;
        case_fail_d = 1'b1;
        report_d($sformatf("%0d frames summed from the captures between %0.1f ps and %0.1f ps, %0d delivered",
          counted, since_origin(epoch_start), since_origin(epoch_end), delivered_in));
      end else if (counted < required) begin
        d_beyond_epochs++;
        case_fail_d = 1'b1;
        report_d($sformatf("%0d frames summed from the captures between %0.1f ps and %0.1f ps, %0d delivered and at least %0d required",
          counted, since_origin(epoch_start), since_origin(epoch_end), delivered_in, required));
      end
    end
    lost = delivered - summed;
    frames_delivered_total += delivered;
    frames_lost_total += lost;
    frames_allowed_total += allowance;
    if (trace) begin
      $display("trace frames delivered %0d summed %0d allowance %0d", delivered, summed, allowance);
    end

    // case totals
    cases_run++;
    a_valid_cases += case_fail_a_valid;
    a_edge_cases += case_fail_a_edge;
    b_cases += case_fail_b;
    c_stall_cases += case_fail_c_stall;
    c_phase_cases += case_fail_c_phase;
    d_cases += case_fail_d;

    // stop with both domains in reset
    case_active = 1'b0;
    core_reset_pin = 1'b0;
    apb_reset_n <= 1'b0;
    repeat (RESET_PATH + 1) @(posedge clk);
    @(posedge pclk);
    clocks_on = 1'b0;
    #(2.0 * pclk_period);
  endtask

  // sweep
  initial begin
    void'($value$plusargs("clk_ps=%f", clk_period));
    void'($value$plusargs("start=%d", only_start));
    void'($value$plusargs("length=%d", only_length));
    void'($value$plusargs("phase=%d", only_phase));
    trace = $test$plusargs("trace");
    // A four-phase round crosses two synchronizers each way. Each phase takes at most three periods of the
    // receiving clock to the synchronized value and one more to the register that answers it.
    round_time = 8.0 * (clk_period + pclk_period);
    $display("status crossing: clk %0.1f ps, pclk %0.1f ps, handshake round bound %0.1f ns", clk_period, pclk_period,
      round_time / 1000.0);

    for (int start = 0; start < START_STEPS; start++) begin
      for (int length = LENGTH_MIN; length <= LENGTH_MAX; length++) begin
        for (int phase = 0; phase < PHASE_STEPS; phase++) begin
          if ((only_start < 0 || only_start == start) && (only_length < 0 || only_length == length)
              && (only_phase < 0 || only_phase == phase)) begin
            run_case(start, length, phase);
          end
        end
      end
    end

    $display("cases %0d, captures %0d, samples %0d", cases_run, captures_total, samples_total);
    $display("recovery after a core reset, worst %0.1f ns (bound %0.1f ns); gap between samples, worst %0.1f ns (bound %0.1f ns)",
      recovery_worst / 1000.0, 2.0 * round_time / 1000.0, gap_worst / 1000.0, round_time / 1000.0);
    $display("closest load before a sampling edge %0.1f ps, %s", margin_worst, margin_case);
    $display("frames delivered %0d, lost %0d, allowed by the core resets %0d", frames_delivered_total,
      frames_lost_total, frames_allowed_total);
    $display("check a  snapshot loaded while snapshot_valid is high: %0d loads in %0d cases", a_valid_loads,
      a_valid_cases);
    $display("check a  snapshot loaded within one clk period of its sampling edge: %0d loads in %0d cases",
      a_edge_loads, a_edge_cases);
    $display("check b  request answered more than once: %0d repeated and %0d unrequested captures in %0d cases",
      b_repeats, b_unrequested, b_cases);
    $display("check c  handshake stalled %0d times in %0d cases; phase lost in %0d cases (%0d samples loaded in the read cycle)",
      c_stalls, c_stall_cases, c_phase_cases, c_phase_samples);
    $display("check d  frames summed above delivered in %0d epochs, lost beyond the reset allowance in %0d epochs; error events lost %0d, phantom %0d; %0d cases",
      d_overcount_epochs, d_beyond_epochs, d_errors_lost, d_errors_phantom, d_cases);
    if (cases_run == 0) begin
      $display("STATUS CDC FAIL: no case ran");
      $fatal(1);
    end else if (a_valid_cases + a_edge_cases + b_cases + c_stall_cases + c_phase_cases + d_cases > 0) begin
      $display("STATUS CDC FAIL");
      $fatal(1);
    end
    $display("STATUS CDC PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000_000);
    $display("STATUS CDC FAIL: watchdog");
    $fatal(1);
  end

endmodule
