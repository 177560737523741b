`timescale 1ps / 100fs

// Configuration crossing under core resets swept around a load, with APB writes during copies
module lfa_cfg_cdc_tb;

  // sweep
  // Reset starts cover more than one handshake round (6 pclk cycles, 63 clk cycles) after a capture.
  localparam int START_STEPS = 72;
  localparam int LENGTH_MIN = 8;
  localparam int LENGTH_MAX = 24;
  localparam int PHASE_STEPS = 40;
  localparam int WARMUP_LOADS = 2;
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

  // APB registers
  // As in the register file, the write strobe is high in the access cycle and CONFIG and DICT_ID take the new
  // value at its end. Half of the cases write about every fourth pclk cycle, so that copies run back to back,
  // and the other half about every 32nd, so that the copy after a core reset is often alone.
  logic writes_on = 1'b0;
  int write_rate = 4;
  logic apb_config_written = 1'b0;
  logic [34:0] apb_registers = '0;
  logic [34:0] write_value = '0;
  logic [31:0] random_state = 32'h1;
  realtime last_write_time = 0.0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_registers <= '0;
      apb_config_written <= 1'b0;
    end else begin
      if (apb_config_written) begin
        apb_registers <= write_value;
        last_write_time = $realtime;
      end
      random_state = next_random(random_state);
      apb_config_written <= writes_on && random_state[7:0] % write_rate == 0;
      write_value[34:32] <= random_state[10:8];
      random_state = next_random(random_state);
      write_value[31:0] <= random_state;
    end
  end

  // design under test
  logic apb_config_busy;
  logic dict_enable;
  logic [1:0] block_max;
  logic [31:0] dict_id;
  logic config_load;
  logic ingest_en;

  lfa_cfg_cdc dut (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .apb_dict_enable(apb_registers[0]),
    .apb_block_max(apb_registers[2:1]),
    .apb_dict_id(apb_registers[34:3]),
    .apb_config_written(apb_config_written),
    .apb_config_busy(apb_config_busy),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .dict_enable(dict_enable),
    .block_max(block_max),
    .dict_id(dict_id),
    .config_load(config_load),
    .ingest_en(ingest_en)
  );

  logic [34:0] core_config;
  assign core_config = {dict_id, block_max, dict_enable};

  // case state
  logic case_active = 1'b0;
  int case_start = 0;
  int case_length = 0;
  int case_phase = 0;
  int loads = 0;
  int request_rises = 0;
  int request_answers = 0;
  realtime request_rise_time = 0.0;
  realtime hold_change_time = 0.0;
  realtime last_load_time = 0.0;
  realtime busy_rise_time = 0.0;
  realtime busy_fall_time = 0.0;
  realtime reset_edge_time = -1.0;
  realtime reset_end_time = -1.0;
  realtime apb_release_time = -1.0;
  bit core_out_of_reset = 1'b0;
  bit deadlock_seen = 1'b0;
  bit case_fail_a;
  bit case_fail_b;
  bit case_fail_c;
  bit case_fail_d;

  // totals
  int cases_run = 0;
  int loads_total = 0;
  longint a_loads = 0;
  int a_cases = 0;
  longint b_repeats = 0;
  longint b_unrequested = 0;
  int b_cases = 0;
  longint c_mismatches = 0;
  int c_late_cases = 0;
  int c_cases = 0;
  int d_cases = 0;
  longint blind_edges = 0;
  int blind_cases = 0;
  bit case_blind;
  realtime settle_worst = 0.0;
  realtime margin_worst = 1.0e9;
  string margin_case = "";
  string settle_case = "";
  int reported_a = 0;
  int reported_b = 0;
  int reported_c = 0;
  int reported_d = 0;

  function automatic realtime since_origin(realtime t);
    return t - origin;
  endfunction

  function automatic string case_name();
    return $sformatf("start %0d length %0d phase %0d (pclk offset %0.1f ps, writes 1 in %0d)", case_start,
      case_length, case_phase, pclk_offset, write_rate);
  endfunction

  // reports
  task automatic report_a(string text);
    case_fail_a = 1'b1;
    if (reported_a < REPORT_LIMIT) begin
      $display("check a': %s: %s", case_name(), text);
    end
    reported_a++;
  endtask

  task automatic report_b(string text);
    case_fail_b = 1'b1;
    if (reported_b < REPORT_LIMIT) begin
      $display("check b': %s: %s", case_name(), text);
    end
    reported_b++;
  endtask

  task automatic report_c(string text);
    case_fail_c = 1'b1;
    if (reported_c < REPORT_LIMIT) begin
      $display("check c': %s: %s", case_name(), text);
    end
    reported_c++;
  endtask

  task automatic report_d(string text);
    case_fail_d = 1'b1;
    if (reported_d < REPORT_LIMIT) begin
      $display("check d': %s: %s", case_name(), text);
    end
    reported_d++;
  endtask

  // hold register and request
  always @(dut.hold_config) begin
    hold_change_time = $realtime;
    if (case_active && trace) begin
      $display("trace %0.1f hold_config %h", since_origin($realtime), dut.hold_config);
    end
  end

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

  always @(dut.acknowledge_sync) begin
    if (case_active && trace) begin
      $display("trace %0.1f acknowledge_sync %b", since_origin($realtime), dut.acknowledge_sync);
    end
  end

  always @(posedge apb_config_busy) begin
    busy_rise_time = $realtime;
    if (case_active && trace) begin
      $display("trace %0.1f busy rises", since_origin($realtime));
    end
  end

  always @(negedge apb_config_busy) begin
    busy_fall_time = $realtime;
    if (case_active && trace) begin
      $display("trace %0.1f busy falls", since_origin($realtime));
    end
  end

  // core side
  // The checks of a load edge run 1 ps after it, so that a change of the hold register at the same edge is
  // already recorded.
  logic [34:0] load_value;
  realtime load_edge;
  realtime load_stable_since;

  always @(posedge clk) begin
    if (case_active) begin
      if (!core_reset_n && core_out_of_reset) begin
        reset_edge_time = $realtime;
        if (trace) begin
          $display("trace %0.1f core flops enter reset", since_origin($realtime));
        end
      end
      if (core_reset_n && !core_out_of_reset) begin
        reset_end_time = $realtime;
        if (trace) begin
          $display("trace %0.1f core flops leave reset", since_origin($realtime));
        end
      end
      core_out_of_reset = core_reset_n;

      if (config_load && core_reset_n) begin
        load_value = dut.hold_config;
        load_edge = $realtime;
        load_stable_since = hold_change_time;
        loads++;
        loads_total++;
        last_load_time = $realtime;
        if (trace) begin
          $display("trace %0.1f load %h (hold_config stable since %0.1f)", since_origin($realtime), load_value,
            since_origin(load_stable_since));
        end
        if (request_rises == 0) begin
          b_unrequested++;
          report_b($sformatf("load at %0.1f ps with no request since the APB reset", since_origin($realtime)));
        end else begin
          request_answers++;
          if (request_answers > 1) begin
            b_repeats++;
            report_b($sformatf("request raised at %0.1f ps answered again by the load at %0.1f ps (answer %0d)",
              since_origin(request_rise_time), since_origin($realtime), request_answers));
          end
        end
        #1;
        if (load_edge - load_stable_since < margin_worst) begin
          margin_worst = load_edge - load_stable_since;
          margin_case = case_name();
        end
        if (load_edge - load_stable_since < clk_period || hold_change_time != load_stable_since) begin
          a_loads++;
          report_a($sformatf("load at %0.1f ps, hold_config changed at %0.1f ps", since_origin(load_edge),
            since_origin(hold_change_time != load_stable_since ? hold_change_time : load_stable_since)));
        end else if (core_config !== load_value || ingest_en !== 1'b1) begin
          a_loads++;
          report_a($sformatf("load at %0.1f ps of %h leaves the core with %h, ingest_en %b", since_origin(load_edge),
            load_value, core_config, ingest_en));
        end
      end
    end
  end

  // APB side
  // After the core flops reset, the APB side learns of it through the synchronized need flag, so busy may
  // still read 0 at the next two pclk edges. Those readings are counted apart.
  logic sample_busy;
  logic sample_out_of_reset;
  logic [34:0] sample_registers;
  realtime deadline;

  always @(posedge pclk) begin
    sample_busy = apb_config_busy;
    sample_out_of_reset = apb_reset_n;
    sample_registers = apb_registers;
    if (case_active && sample_out_of_reset && apb_release_time >= 0.0) begin
      if (!sample_busy && (core_config !== sample_registers || ingest_en !== 1'b1)) begin
        if (reset_edge_time >= 0.0 && $realtime > reset_edge_time && $realtime <= reset_edge_time + 2.0 * pclk_period) begin
          blind_edges++;
          case_blind = 1'b1;
          if (trace) begin
            $display("trace %0.1f busy reads 0 in the core reset", since_origin($realtime));
          end
        end else begin
          c_mismatches++;
          report_c($sformatf("busy reads 0 at %0.1f ps while the core holds %h (ingest_en %b) and the registers %h",
            since_origin($realtime), core_config, ingest_en, sample_registers));
        end
      end

      // deadlock
      deadline = last_load_time > busy_rise_time ? last_load_time + round_time : busy_rise_time + round_time;
      if (reset_end_time >= 0.0 && reset_end_time + 2.0 * round_time > deadline) begin
        deadline = reset_end_time + 2.0 * round_time;
      end
      if (apb_release_time + 2.0 * round_time > deadline) begin
        deadline = apb_release_time + 2.0 * round_time;
      end
      if (sample_busy && core_out_of_reset && $realtime > deadline && !deadlock_seen) begin
        deadlock_seen = 1'b1;
        report_d($sformatf("busy high at %0.1f ps with no load since %0.1f ps (busy rose at %0.1f ps, core left reset at %0.1f ps)",
          since_origin($realtime), since_origin(last_load_time), since_origin(busy_rise_time),
          since_origin(reset_end_time)));
      end
    end
  end

  // one case
  task automatic run_case(int start, int length, int phase);
    realtime limit;
    realtime quiet_from;

    case_start = start;
    case_length = length;
    case_phase = phase;
    write_rate = phase % 2 == 0 ? 4 : 32;
    loads = 0;
    request_rises = 0;
    request_answers = 0;
    last_load_time = 0.0;
    busy_rise_time = 0.0;
    reset_edge_time = -1.0;
    reset_end_time = -1.0;
    apb_release_time = -1.0;
    core_out_of_reset = 1'b0;
    deadlock_seen = 1'b0;
    case_fail_a = 1'b0;
    case_fail_b = 1'b0;
    case_fail_c = 1'b0;
    case_fail_d = 1'b0;
    case_blind = 1'b0;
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
        apb_release_time = $realtime;
      end
      begin
        repeat (10) @(posedge clk);
        core_reset_pin <= 1'b1;
      end
    join
    writes_on = 1'b1;

    // swept reset around a load
    limit = $realtime + 20.0 * round_time;
    do begin
      @(negedge clk);
    end while (!(config_load && loads >= WARMUP_LOADS - 1) && $realtime < limit);
    if (trace) begin
      $display("trace %0.1f load at the next clk edge, core reset pin low %0d cycles later for %0d", since_origin($realtime),
        start, length);
    end
    repeat (start) @(negedge clk);
    core_reset_pin = 1'b0;
    repeat (length) @(negedge clk);
    core_reset_pin = 1'b1;
    repeat (RESET_PATH + 1) @(posedge clk);

    // writes go on for two rounds after the reset, then busy must fall within two rounds of the last
    #(2.0 * round_time);
    writes_on = 1'b0;
    @(posedge pclk);
    @(posedge pclk);
    quiet_from = last_write_time > reset_end_time ? last_write_time : reset_end_time;
    limit = quiet_from + 2.0 * round_time;
    while (apb_config_busy && $realtime < limit) begin
      @(posedge pclk);
    end
    if (apb_config_busy || busy_fall_time > limit) begin
      c_late_cases++;
      report_c($sformatf("busy still high at %0.1f ps, two rounds after the last write or core reset at %0.1f ps",
        since_origin(limit), since_origin(quiet_from)));
    end else if (busy_fall_time - quiet_from > settle_worst) begin
      settle_worst = busy_fall_time - quiet_from;
      settle_case = case_name();
    end

    // the core ends with the registers
    #(round_time);
    if (core_config !== apb_registers || ingest_en !== 1'b1) begin
      c_mismatches++;
      report_c($sformatf("at the end the core holds %h (ingest_en %b) and the registers %h", core_config, ingest_en,
        apb_registers));
    end
    if (trace) begin
      $display("trace %0.1f end: core %h ingest_en %b registers %h busy %b", since_origin($realtime), core_config,
        ingest_en, apb_registers, apb_config_busy);
    end

    // case totals
    cases_run++;
    a_cases += case_fail_a;
    b_cases += case_fail_b;
    c_cases += case_fail_c;
    d_cases += case_fail_d;
    blind_cases += case_blind;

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
    $display("configuration crossing: clk %0.1f ps, pclk %0.1f ps, handshake round bound %0.1f ns", clk_period,
      pclk_period, round_time / 1000.0);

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

    $display("cases %0d, loads %0d", cases_run, loads_total);
    $display("busy fell at worst %0.1f ns after the last write or core reset (bound %0.1f ns), %s", settle_worst / 1000.0,
      2.0 * round_time / 1000.0, settle_case);
    $display("closest change of hold_config before a load %0.1f ps, %s", margin_worst, margin_case);
    $display("busy read 0 while the core flops were in reset, before the need flag crossed: %0d pclk edges in %0d cases",
      blind_edges, blind_cases);
    $display("check a' load while hold_config moved within one clk period, or a wrong load: %0d loads in %0d cases",
      a_loads, a_cases);
    $display("check b' request answered more than once: %0d repeated and %0d unrequested loads in %0d cases", b_repeats,
      b_unrequested, b_cases);
    $display("check c' core differs from the registers with busy low: %0d readings; busy late in %0d cases; %0d cases",
      c_mismatches, c_late_cases, c_cases);
    $display("check d' handshake stopped with busy high in %0d cases", d_cases);
    if (cases_run == 0) begin
      $display("CONFIG CDC FAIL: no case ran");
      $fatal(1);
    end else if (a_cases + b_cases + c_cases + d_cases > 0) begin
      $display("CONFIG CDC FAIL");
      $fatal(1);
    end
    $display("CONFIG CDC PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000_000);
    $display("CONFIG CDC FAIL: watchdog");
    $fatal(1);
  end

endmodule
