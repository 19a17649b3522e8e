`timescale 1ns/1ps

module fba_tb;

  import fba_model_pkg::*;

  // register addresses
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_MODE = 8'h01;
  localparam bit [7:0] ADDR_SOFT_RESET = 8'h02;
  localparam bit [7:0] ADDR_CMD = 8'h10;
  localparam bit [7:0] ADDR_CORE_STATUS = 8'h11;
  localparam bit [7:0] ADDR_HEADER_MASK = 8'h12;
  localparam bit [7:0] ADDR_SITE = 8'h80;

  localparam bit [7:0] CMD_CLEAR = 8'h01;
  localparam bit [7:0] CMD_READOUT = 8'h02;

  localparam int APB_TIMEOUT = 1000;

  // pins
  logic [15:0] FAIL_D = '0;
  logic FAIL_V = 1'b0;
  logic FCLK = 1'b0;
  logic [7:0] RD_D;
  logic RD_V;
  logic HOLD;
  logic ABORT;
  logic RCLK;
  logic PCLK = 1'b0;
  logic PRESETn = 1'b0;
  logic PSEL = 1'b0;
  logic PENABLE = 1'b0;
  logic PWRITE = 1'b0;
  logic [7:0] PADDR = '0;
  logic [7:0] PWDATA = '0;
  logic [7:0] PRDATA;
  logic PREADY;
  logic PSLVERR;
  logic CLK_REF = 1'b0;
  logic SCAN_CLK = 1'b0;
  logic RST_N = 1'b0;
  logic TEST_MODE = 1'b0;
  logic SCAN_EN = 1'b0;
  logic [9:0] SCAN_IN = '0;
  logic [9:0] SCAN_OUT;

  fba_top dut (
    .FAIL_D    (FAIL_D),
    .FAIL_V    (FAIL_V),
    .FCLK      (FCLK),
    .RD_D      (RD_D),
    .RD_V      (RD_V),
    .HOLD      (HOLD),
    .ABORT     (ABORT),
    .RCLK      (RCLK),
    .PCLK      (PCLK),
    .PRESETn   (PRESETn),
    .PSEL      (PSEL),
    .PENABLE   (PENABLE),
    .PWRITE    (PWRITE),
    .PADDR     (PADDR),
    .PWDATA    (PWDATA),
    .PRDATA    (PRDATA),
    .PREADY    (PREADY),
    .PSLVERR   (PSLVERR),
    .CLK_REF   (CLK_REF),
    .SCAN_CLK  (SCAN_CLK),
    .RST_N     (RST_N),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .SCAN_OUT  (SCAN_OUT)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit settings_ready = 1'b0;
  realtime ref_period = 6.451;
  realtime fast_period = 10.0;
  realtime apb_period = 40.0;
  realtime scan_period = 40.0;
  realtime watchdog_ns = 0.0;

  // the longest run, pipeline, takes about 38,000 PCLK cycles
  localparam int WATCHDOG_PCLK_CYCLES = 100000;

  // delays at the pins
  // +pin_delays is for a netlist with SDF, where the checks that compare pin times for equality allow for the clock
  // tree, cell and pad delays, and pin_tolerance bounds the difference of rise and fall delay along one path
  bit pin_delays = 1'b0;
  realtime pin_tolerance = 0.1;
  realtime reset_settle_ns = 0.01;

  // check accounting
  int errors = 0;
  int checks = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(bit ok, string what);
    checks++;
    if (ok) begin
      $display("CHECK pass  %s", what);
    end else begin
      errors++;
      $display("CHECK FAIL  %s (at %0.3f ns)", what, $realtime);
    end
  endfunction

  function automatic realtime magnitude(realtime value);
    return (value < 0) ? -value : value;
  endfunction

  // what the bench believes of the applied mode
  bit applied_dir = 1'b0;

  function automatic realtime core_period();
    return applied_dir ? fast_period : ref_period;
  endfunction

  // a level of RCLK lasts a core period, CLK_REF's in BUF and FCLK's in DIR
  function automatic bit level_is_fast(realtime level);
    return level >= (ref_period + fast_period) / 2.0;
  endfunction

  // the FPGA's setup before an RCLK rise, 45% of the RCLK period rounded up to the picosecond as the constraints give it
  function automatic realtime output_budget(realtime core);
    return $ceil(450.0 * (2.0 * core)) / 1000.0;
  endfunction

  // the end of the FPGA's window after an RCLK rise
  function automatic realtime window_end(realtime core);
    return 2.0 * core - output_budget(core);
  endfunction

  // clocks
  initial begin : reference_clock
    realtime high;
    wait (settings_ready);
    high = $floor(ref_period * 500.0) / 1000.0;
    #($urandom_range(100, 6000) / 1000.0);
    forever begin
      CLK_REF = 1'b1;
      #(high);
      CLK_REF = 1'b0;
      #(ref_period - high);
    end
  end

  initial begin : fail_clock
    wait (settings_ready);
    #($urandom_range(100, 9900) / 1000.0);
    forever begin
      FCLK = 1'b1;
      #(fast_period / 2.0);
      FCLK = 1'b0;
      #(fast_period / 2.0);
    end
  end

  bit scan_clock_run = 1'b0;

  initial begin : scan_clock
    forever begin
      wait (scan_clock_run);
      SCAN_CLK = 1'b1;
      #(scan_period / 2.0);
      SCAN_CLK = 1'b0;
      #(scan_period / 2.0);
    end
  end

  initial begin : apb_clock
    wait (settings_ready);
    #($urandom_range(100, 39900) / 1000.0);
    forever begin
      PCLK = 1'b1;
      #(apb_period / 2.0);
      PCLK = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // reference model and the capture at the pins
  chip_model model;
  event fclk_tick;
  event rclk_tick;
  int fclk_cycle = 0;
  realtime previous_fclk_rise = 0.0;

  // 0 none, 1 asserted and HOLD not yet seen high, 2 waiting for HOLD to fall
  int reset_state = 1;
  int reset_wait = 0;
  bit reset_was_soft = 1'b0;
  realtime reset_release = 0.0;
  realtime hold_fall_time = 0.0;
  realtime hold_release_worst = 0.0;
  bit reset_in_switch = 1'b0;
  bit outputs_live = 1'b0;
  realtime async_until = 0.0;
  realtime soft_active_from = 0.0;
  realtime soft_active_to = 0.0;

  // the monitor owns the counts; the test only raises and drops measuring
  bit measuring = 1'b0;
  bit measured = 1'b0;
  int measure_beats = 0;
  int measure_first = 0;
  int measure_last = 0;

  // abort latency
  bit latency_check = 1'b0;
  bit abort_pending = 1'b0;
  realtime abort_launch = 0.0;
  realtime abort_bound = 0.0;
  int abort_events = 0;
  int abort_phase [2] = '{0, 0};
  bit abort_in_dir = 1'b0;
  realtime abort_latency_worst [2] = '{0.0, 0.0};
  realtime abort_grace_until = 0.0;

  // under TEST_MODE the scan test drives the FAIL pins on SCAN_CLK itself, and the model is reset after it
  bit manual_fail = 1'b0;

  always @(posedge FCLK) begin : monitor
    bit [SITES:0] outcome;
    bit was_unrepairable;
    fclk_cycle++;
    was_unrepairable = model.any_unrepairable();
    outcome = manual_fail ? '0 : model.capture(FAIL_V, FAIL_D, reset_state != 0);
    if (measuring && !measured) begin
      measure_beats = 0;
      measure_first = 0;
      measure_last = 0;
    end
    measured = measuring;
    if (outcome[SITES]) begin
      if (measuring) begin
        if (measure_beats == 0)
          measure_first = fclk_cycle;
        measure_last = fclk_cycle;
        measure_beats++;
      end
    end
    if (outcome[SITES-1:0] != 0 && !was_unrepairable && latency_check) begin
      abort_events++;
      abort_phase[RCLK]++;
      abort_pending = 1'b1;
      abort_launch = previous_fclk_rise;
      abort_in_dir = applied_dir;
      // the launch is an FCLK period before the capture in both modes, and BUF adds four core cycles after it
      abort_bound = applied_dir ? 12.0 * fast_period : fast_period + 15.0 * ref_period;
    end
    previous_fclk_rise = $realtime;
    -> fclk_tick;
  end

  always @(posedge ABORT) begin
    realtime latency;
    if (abort_pending) begin
      latency = $realtime - abort_launch;
      if (latency > abort_latency_worst[abort_in_dir])
        abort_latency_worst[abort_in_dir] = latency;
      if (latency > abort_bound)
        fail($sformatf("ABORT rose %0.3f ns after the launch of the beat, bound %0.3f ns", latency, abort_bound));
      abort_pending = 1'b0;
    end
  end

  always @(posedge CLK_REF) begin
    if (abort_pending && $realtime > abort_launch + abort_bound + 1.0) begin
      fail($sformatf("ABORT did not rise within %0.3f ns of the beat launched at %0.3f ns", abort_bound, abort_launch));
      abort_pending = 1'b0;
    end
  end

  // tester
  burst_segment segments [$];
  burst_segment current = null;
  int position = 0;
  int burst_count = 0;
  int gap_left = 0;
  bit [12:0] next_address = '0;
  bit hold_sampled = 1'b1;
  int hold_credit = 0;
  bit worst_reaction = 1'b0;
  bit ignore_hold = 1'b0;
  bit start_on_hold = 1'b0;
  bit drop_on_hold = 1'b0;
  int early_starts = 0;
  int hold_pauses = 0;

  // a class handle compared with null inside a longer logical expression gave wrong results in Verilator 5.046
  function automatic bit tester_idle();
    bit loaded;
    loaded = (current != null);
    return !loaded && segments.size() == 0 && gap_left == 0;
  endfunction

  function automatic void finish_segment();
    gap_left = (current.gap > 1) ? current.gap : 1;
    current = null;
    position = 0;
  endfunction

  function automatic void tester_step(output bit valid, output bit [15:0] data);
    bit allowed;
    bit loaded;
    valid = 1'b0;
    data = 16'($urandom());
    allowed = ignore_hold || !hold_sampled || hold_credit > 0;
    if (hold_sampled && hold_credit > 0)
      hold_credit--;

    loaded = (current != null);
    if (!loaded && gap_left == 0 && segments.size() > 0) begin
      current = segments.pop_front();
      next_address = current.start;
      position = 0;
      burst_count = 0;
      gap_left = current.lead;
    end
    if (gap_left > 0) begin
      gap_left--;
      position = 0;
      return;
    end
    loaded = (current != null);
    if (!loaded)
      return;
    if (start_on_hold) begin
      if (!HOLD) begin
        position = 0;
        return;
      end
      start_on_hold = 1'b0;
      if (!hold_sampled)
        early_starts++;
    end
    if (!allowed) begin
      if (position != 0)
        hold_pauses++;
      position = 0;
      if (drop_on_hold) begin
        current = null;
        segments.delete();
        gap_left = 0;
        drop_on_hold = 1'b0;
      end
      return;
    end

    valid = 1'b1;
    if (position == 0) begin
      data = {3'b000, next_address};
      position = 1;
      if (current.headers_only == 1)
        finish_segment();
    end else if (position == 1) begin
      data = {current.mask, current.step[11:0]};
      position = 2;
      if (current.headers_only == 2 || current.data.size() == 0)
        finish_segment();
    end else begin
      data = current.data.pop_front();
      next_address = next_address + current.step;
      burst_count++;
      if (current.data.size() == 0) begin
        finish_segment();
      end else if (current.burst_limit > 0 && burst_count >= current.burst_limit) begin
        burst_count = 0;
        position = 0;
        gap_left = (current.gap > 1) ? current.gap : 1;
      end
    end
  endfunction

  always @(posedge FCLK) begin : tester
    bit valid;
    bit [15:0] data;
    tester_step(valid, data);
    #($urandom_range(1000, 4500) / 1000.0);
    if (!manual_fail) begin
      FAIL_V = valid;
      FAIL_D = data;
    end
  end

  // FPGA: RCLK sampling, readout capture and the output timing window
  byte unsigned rd_bytes [$];
  bit collecting = 1'b0;
  int stray_bytes = 0;
  bit hold_watch = 1'b0;
  int hold_watch_hits = 0;
  realtime last_rclk_rise = 0.0;
  realtime last_output_change = 0.0;
  int phase_ref = 0;
  int phase_fast = 0;
  int phase_paused = 0;
  int phase_errors = 0;
  int reset_level_errors = 0;
  int rst_ticks = 0;

  // the window follows the RCLK period at the pin, because the applied mode trails a switch by a few APB reads
  realtime rclk_period_last = 1.0e9;
  realtime last_rclk_fall = 0.0;

  always @(negedge RCLK)
    last_rclk_fall = $realtime;

  // the low level before a rise gives the mode, since a switch pause can stand high and end with a new launch edge
  function automatic realtime window_before_rise(realtime low);
    return output_budget(level_is_fast(low) ? fast_period : ref_period);
  endfunction

  always @(posedge RCLK) begin : fpga
    bit previous_hold;
    bit excused;
    excused = !outputs_live || !RST_N || $realtime < async_until;
    if (!excused && $realtime - last_output_change < window_before_rise($realtime - last_rclk_fall)) begin
      phase_errors++;
      if (phase_errors <= 5)
        fail($sformatf("RD, HOLD or ABORT changed %0.3f ns before an RCLK rise", $realtime - last_output_change));
    end
    rclk_period_last = $realtime - last_rclk_rise;
    last_rclk_rise = $realtime;

    if (RD_V === 1'b1 && outputs_live) begin
      if (collecting)
        rd_bytes.push_back(RD_D);
      else
        stray_bytes++;
    end

    // levels while a reset is asserted
    rst_ticks = RST_N ? 0 : rst_ticks + 1;
    if (rst_ticks >= 2 && (HOLD !== 1'b1 || RD_V !== 1'b0 || ABORT !== 1'b0)) begin
      reset_level_errors++;
      if (reset_level_errors <= 5)
        fail($sformatf("during RST_N: HOLD %b RD_V %b ABORT %b", HOLD, RD_V, ABORT));
    end
    if ($realtime > soft_active_from && $realtime < soft_active_to && (RD_V !== 1'b0 || ABORT !== 1'b0)) begin
      reset_level_errors++;
      if (reset_level_errors <= 5)
        fail($sformatf("during the soft reset: RD_V %b ABORT %b", RD_V, ABORT));
    end

    // ABORT never rises without an unrepairable site
    if (outputs_live && ABORT === 1'b1 && !model.any_unrepairable() && $realtime > abort_grace_until)
      fail("ABORT is high while no site is unrepairable");

    previous_hold = hold_sampled;
    hold_sampled = (HOLD !== 1'b0);
    if (hold_sampled && !previous_hold)
      hold_credit = worst_reaction ? 4 : $urandom_range(0, 4);
    if (hold_watch && hold_sampled)
      hold_watch_hits++;

    if (reset_state == 1) begin
      if (hold_sampled) begin
        reset_state = 2;
      end else if (++reset_wait > 40) begin
        fail("HOLD did not rise for a core reset");
        reset_state = 2;
      end
    end else if (reset_state == 2 && !hold_sampled && RST_N) begin
      realtime bound;
      realtime taken;
      reset_state = 0;
      bound = 300.0 * core_period() + (reset_was_soft ? 4.0 * apb_period : 0.0);
      // a switch that finishes during the sweep stops the core clock and may leave the sweep on the slower clock
      if (reset_in_switch)
        bound = 300.0 * fast_period + 4.0 * apb_period + 200.0 * ref_period;
      taken = hold_fall_time - reset_release;
      if (taken > hold_release_worst)
        hold_release_worst = taken;
      if (taken > bound)
        fail($sformatf("HOLD fell %0.1f ns after the reset release, bound %0.1f ns", taken, bound));
      outputs_live = 1'b1;
    end

    -> rclk_tick;
  end

  realtime hold_falls [$];

  always @(negedge HOLD) begin
    hold_fall_time = $realtime;
    if (hold_falls.size() < 64)
      hold_falls.push_back($realtime);
  end

  // with delays an output may change anywhere in the FPGA's window, from 1.0 ns after the RCLK rise to its setup before
  // the next rise
  always @(RD_D or RD_V or HOLD or ABORT) begin : output_timing
    realtime since;
    bit rclk_fast;
    since = $realtime - last_rclk_rise;
    rclk_fast = level_is_fast(rclk_period_last / 2.0);
    if (outputs_live && RST_N && $realtime >= async_until && pin_delays) begin
      if (since > window_end(fast_period))
        phase_paused++;
      else if (since >= 1.0 && since <= window_end(rclk_fast ? fast_period : ref_period)) begin
        if (!rclk_fast)
          phase_ref++;
        else
          phase_fast++;
      end else begin
        phase_errors++;
        if (phase_errors <= 5)
          fail($sformatf("RD, HOLD or ABORT changed %0.3f ns after an RCLK rise, outside the FPGA's window", since));
      end
    end else if (outputs_live && RST_N && $realtime >= async_until) begin
      if (magnitude(since - ref_period / 2.0) < 0.02)
        phase_ref++;
      else if (magnitude(since - fast_period / 2.0) < 0.02)
        phase_fast++;
      else if (since > window_end(fast_period))
        phase_paused++;
      else begin
        phase_errors++;
        if (phase_errors <= 5)
          fail($sformatf("RD, HOLD or ABORT changed %0.3f ns after an RCLK rise", since));
      end
    end
    last_output_change = $realtime;
  end

  // RCLK pulses, away from RST_N
  realtime rclk_edge_time = 0.0;
  realtime pulse_excused_until = 1.0e12;
  realtime rclk_high_min = 1.0e9;
  realtime rclk_low_min = 1.0e9;
  realtime rclk_level_longest = 0.0;
  realtime rclk_longest_end = 0.0;

  always @(RCLK) begin
    realtime width;
    width = $realtime - rclk_edge_time;
    if (width > rclk_level_longest) begin
      rclk_level_longest = width;
      rclk_longest_end = $realtime;
    end
    if (RST_N && outputs_live && rclk_edge_time > pulse_excused_until) begin
      if (RCLK === 1'b0 && width < rclk_high_min)
        rclk_high_min = width;
      if (RCLK === 1'b1 && width < rclk_low_min)
        rclk_low_min = width;
    end
    rclk_edge_time = $realtime;
  end

  // clock edges at the pins
  // the gates and muxes pass only edges of the root clock, so each RCLK edge lands on a falling CLK_REF or FCLK
  // edge, or a falling SCAN_CLK edge under TEST_MODE. RST_N resets the clock mux at once and can cut a pulse
  // short, so RCLK is not judged while RST_N is low.
  realtime ref_fall_time = -1.0;
  realtime fclk_fall_time = -1.0;
  realtime scan_fall_time = -1.0;
  realtime pclk_rise_time = -1.0;
  realtime scan_rise_time = -1.0;
  int rclk_edges = 0;
  int apb_output_changes = 0;
  int clock_edge_errors = 0;

  always @(negedge CLK_REF)
    ref_fall_time = $realtime;

  always @(negedge FCLK)
    fclk_fall_time = $realtime;

  always @(negedge SCAN_CLK)
    scan_fall_time = $realtime;

  always @(posedge PCLK)
    pclk_rise_time = $realtime;

  always @(posedge SCAN_CLK)
    scan_rise_time = $realtime;

  function automatic void edge_error(string what);
    clock_edge_errors++;
    if (clock_edge_errors <= 5)
      fail(what);
  endfunction

  // with delays each RCLK edge trails its falling root edge by a fixed latency, taken from the first edge after RST_N
  // rises for CLK_REF and from the first edge after the pause of a switch to DIR for FCLK
  realtime ref_latency = -1.0;
  realtime fast_latency = -1.0;
  realtime latency_spread [2][2] = '{'{1.0e9, -1.0e9}, '{1.0e9, -1.0e9}};
  bit switching_to_dir = 1'b0;
  realtime rclk_any_edge_time = 0.0;

  function automatic realtime phase_distance(realtime a, realtime b, realtime period);
    realtime d;
    d = magnitude(a - b);
    d = d - period * $floor(d / period);
    return (d < period - d) ? d : period - d;
  endfunction

  function automatic void note_latency(int root, realtime latency, realtime reference, realtime period);
    realtime d;
    d = latency - reference;
    d = d - period * $floor(d / period + 0.5);
    if (d < latency_spread[root][0])
      latency_spread[root][0] = d;
    if (d > latency_spread[root][1])
      latency_spread[root][1] = d;
  endfunction

  function automatic void check_rclk_latency();
    realtime ref_lag;
    realtime fast_lag;
    bit on_ref;
    bit on_fast;
    realtime level;
    bit level_fast;
    ref_lag = $realtime - ref_fall_time;
    fast_lag = $realtime - fclk_fall_time;
    if (ref_latency < 0.0 && !applied_dir) begin
      ref_latency = ref_lag;
      $display("RCLK edges trail a falling CLK_REF edge by %0.3f ns", ref_latency);
    end
    if (fast_latency < 0.0 && switching_to_dir && $realtime - rclk_any_edge_time > 11.0 * ref_period) begin
      fast_latency = fast_lag;
      $display("RCLK edges trail a falling FCLK edge by %0.3f ns", fast_latency);
    end
    on_ref = ref_latency >= 0.0 && phase_distance(ref_lag, ref_latency, ref_period) <= pin_tolerance;
    on_fast = fast_latency >= 0.0 && phase_distance(fast_lag, fast_latency, fast_period) <= pin_tolerance;
    // the level width picks the root where an edge fits both
    level = $realtime - rclk_any_edge_time;
    level_fast = level_is_fast(level) && level < 11.0 * ref_period;
    if (on_ref && (!on_fast || !level_fast))
      note_latency(0, ref_lag, ref_latency, ref_period);
    else if (on_fast)
      note_latency(1, fast_lag, fast_latency, fast_period);
    else
      edge_error($sformatf("RCLK went to %b %0.3f ns after a falling CLK_REF edge and %0.3f ns after a falling FCLK edge",
                           RCLK, ref_lag, fast_lag));
  endfunction

  // under TEST_MODE with delays each RCLK edge trails a falling SCAN_CLK edge by a fixed latency, taken from the first
  realtime scan_latency = -1.0;

  function automatic void check_scan_latency();
    realtime lag;
    lag = $realtime - scan_fall_time;
    if (scan_latency < 0.0) begin
      scan_latency = lag;
      $display("RCLK edges trail a falling SCAN_CLK edge by %0.3f ns", scan_latency);
    end
    if (magnitude(lag - scan_latency) > pin_tolerance)
      edge_error($sformatf("RCLK went to %b %0.3f ns after a falling SCAN_CLK edge", RCLK, lag));
  endfunction

  always @(RCLK) begin
    if (RST_N === 1'b1) begin
      rclk_edges++;
      if (TEST_MODE && pin_delays)
        check_scan_latency();
      else if (TEST_MODE && $realtime != scan_fall_time)
        edge_error($sformatf("RCLK went to %b off a falling edge of SCAN_CLK", RCLK));
      if (!TEST_MODE && pin_delays)
        check_rclk_latency();
      else if (!TEST_MODE && $realtime != ref_fall_time && $realtime != fclk_fall_time)
        edge_error($sformatf("RCLK went to %b off a falling edge of CLK_REF or FCLK", RCLK));
    end
    rclk_any_edge_time = $realtime;
  end

  // APB outputs on the rising edge of their clock
  always @(PREADY or PSLVERR or PRDATA) begin
    if (PRESETn === 1'b1) begin
      apb_output_changes++;
      if (TEST_MODE && pin_delays && !($realtime > scan_rise_time && $realtime < scan_rise_time + scan_period / 2.0))
        edge_error($sformatf("PREADY %b PSLVERR %b PRDATA 0x%02h changed %0.3f ns after a rising edge of SCAN_CLK", PREADY,
                             PSLVERR, PRDATA, $realtime - scan_rise_time));
      if (TEST_MODE && !pin_delays && $realtime != scan_rise_time)
        edge_error($sformatf("PREADY %b PSLVERR %b PRDATA 0x%02h changed off a rising edge of SCAN_CLK", PREADY, PSLVERR,
                             PRDATA));
      // with delays they change within the half cycle before the master samples them
      if (!TEST_MODE && pin_delays && !($realtime > pclk_rise_time && $realtime < pclk_rise_time + apb_period / 2.0))
        edge_error($sformatf("PREADY %b PSLVERR %b PRDATA 0x%02h changed %0.3f ns after a rising edge of PCLK", PREADY,
                             PSLVERR, PRDATA, $realtime - pclk_rise_time));
      if (!TEST_MODE && !pin_delays && $realtime != pclk_rise_time)
        edge_error($sformatf("PREADY %b PSLVERR %b PRDATA 0x%02h changed off a rising edge of PCLK", PREADY, PSLVERR, PRDATA));
    end
  end

  // under TEST_MODE, RCLK_LAUNCH is SCAN_CLK itself, and with delays the outputs change within the half cycle after its
  // rising edge, before RCLK can move again
  always @(RD_D or RD_V or HOLD or ABORT) begin
    if (TEST_MODE && RST_N === 1'b1 && pin_delays
        && !($realtime > scan_rise_time && $realtime < scan_rise_time + scan_period / 2.0))
      edge_error($sformatf("under TEST_MODE, RD_V %b HOLD %b ABORT %b changed %0.3f ns after a rising edge of SCAN_CLK", RD_V,
                           HOLD, ABORT, $realtime - scan_rise_time));
    if (TEST_MODE && RST_N === 1'b1 && !pin_delays && $realtime != scan_rise_time)
      edge_error($sformatf("under TEST_MODE, RD_V %b HOLD %b ABORT %b changed off a rising edge of SCAN_CLK", RD_V, HOLD,
                           ABORT));
  end

  // RCLK phase after RST_N
  // the divider's reset_sync lets it go at the second CLK_REF edge that takes the release and the load is taken
  // at the third, so RCLK rises after an even number of CLK_REF edges from the second edge on.
  // With delays a release that comes less than release_opens after a rising edge at the pin is still taken by that
  // edge, and one between release_opens and release_closes races it, so either phase is right. Without delays the
  // window is the edge itself.
  realtime release_opens = 0.0;
  realtime release_closes = 0.0;
  bit release_window_given = 1'b0;
  string release_window_text = "";
  int ref_edges = -1;
  int edge_shift = 0;
  bit release_races = 1'b0;
  realtime ref_rise_time = -1.0;
  realtime rst_rise_time = -1.0;
  int phase_releases = 0;
  int phase_rises = 0;
  int phase_load_errors = 0;

  // per release: checked, in the race window, and odd (a wrong phase outside the window, or a bad RCLK level)
  int release_serial = 0;
  int release_counted = -1;
  int release_odd_serial = -1;
  int releases_checked = 0;
  int releases_in_window = 0;
  int releases_in_window_late = 0;
  int releases_odd = 0;

  function automatic void release_is_odd(string what);
    if (release_odd_serial != release_serial) begin
      release_odd_serial = release_serial;
      releases_odd++;
    end
    phase_load_errors++;
    if (phase_load_errors <= 5)
      fail(what);
  endfunction

  // the first edge that takes a release, counted from the last rising edge before it (0) on
  function automatic void place_release(realtime since_rise);
    int first;
    first = int'($ceil((since_rise - release_opens) / ref_period));
    edge_shift = 1 - first;
    release_races = since_rise - (first - 1) * ref_period < release_closes
                    || since_rise - first * ref_period > release_opens - 0.001;
  endfunction

  always @(posedge RST_N) begin
    rst_rise_time = $realtime;
    release_serial++;
    ref_edges = TEST_MODE ? -1 : 0;
    edge_shift = 0;
    release_races = 1'b0;
    if (!TEST_MODE && pin_delays && ref_rise_time >= 0.0)
      place_release($realtime - ref_rise_time);
    if (!TEST_MODE && !pin_delays && $realtime == ref_rise_time)
      release_races = 1'b1;
    if (ref_edges == 0)
      phase_releases++;
  end

  always @(negedge RST_N)
    ref_edges = -1;

  // reset times for the timing-check judge
  always @(posedge RST_N)
    if (pin_delays)
      $display("RESET released at %0.3f ns", $realtime);

  always @(negedge RST_N)
    if (pin_delays)
      $display("RESET asserted at %0.3f ns", $realtime);

  always @(posedge PRESETn)
    if (pin_delays)
      $display("RESET released at %0.3f ns by PRESETn", $realtime);

  always @(negedge PRESETn)
    if (pin_delays)
      $display("RESET asserted at %0.3f ns by PRESETn", $realtime);

  // levels right after RST_N falls
  // the output registers reset asynchronously and must not wait for the next RCLK_LAUNCH edge
  int assertions_checked = 0;
  int assertion_errors = 0;

  always @(negedge RST_N) begin
    #(reset_settle_ns);
    assertions_checked++;
    if (HOLD !== 1'b1 || RD_V !== 1'b0 || ABORT !== 1'b0) begin
      assertion_errors++;
      if (assertion_errors <= 5)
        fail($sformatf("%0.3f ns after RST_N fell: HOLD %b RD_V %b ABORT %b", reset_settle_ns, HOLD, RD_V, ABORT));
    end
  end

  always @(posedge CLK_REF) begin
    ref_rise_time = $realtime;
    if (ref_edges >= 0 && !pin_delays && $realtime == rst_rise_time)
      release_races = 1'b1;
    if (ref_edges >= 0 && ref_edges < 64)
      ref_edges++;
  end

  // with delays the count stops at the CLK_REF fall that launched the rise, which takes the latency to be under a period
  always @(posedge RCLK) begin
    int counted;
    counted = ref_edges + edge_shift;
    if (pin_delays && ref_latency >= 0.0 && ref_rise_time > $realtime - ref_latency)
      counted--;
    if (pin_delays && ref_latency < 0.0)
      counted = -1;
    if (ref_edges >= 0 && counted >= 2 && ref_edges < 64) begin
      phase_rises++;
      if (release_counted != release_serial) begin
        release_counted = release_serial;
        releases_checked++;
        if (release_races) begin
          releases_in_window++;
          if (counted % 2 != 0)
            releases_in_window_late++;
        end
      end
      if (counted % 2 != 0 && !release_races)
        release_is_odd($sformatf("RCLK rose after %0d CLK_REF edges from the RST_N release at %0.3f ns, expected an even count",
                                 counted, rst_rise_time));
    end
  end

  // RCLK levels after each release: a high of one CLK_REF period, a low of one or two (the load can stretch one)
  // a level that began unknown, as RCLK does in four-state runs until the first load, has no width to judge
  realtime release_level_from = 0.0;
  logic release_level = 1'bx;

  always @(RCLK) begin : release_levels
    realtime width;
    realtime limit;
    bit known;
    width = $realtime - release_level_from;
    known = release_level === 1'b0 || release_level === 1'b1;
    release_level_from = $realtime;
    release_level = RCLK;
    limit = 40.0 * ref_period;
    if (!TEST_MODE && RST_N === 1'b1 && rst_rise_time >= 0.0 && $realtime > rst_rise_time
        && $realtime <= rst_rise_time + limit) begin
      if (!known && (RCLK === 1'b0 || RCLK === 1'b1))
        ;
      else if (RCLK !== 1'b0 && RCLK !== 1'b1)
        release_is_odd($sformatf("RCLK went to %b %0.3f ns after the RST_N release", RCLK, $realtime - rst_rise_time));
      else if (RCLK === 1'b0 && magnitude(width - ref_period) > pin_tolerance)
        release_is_odd($sformatf("RCLK high for %0.3f ns, %0.3f ns after the RST_N release", width, $realtime - rst_rise_time));
      else if (RCLK === 1'b1 && magnitude(width - ref_period) > pin_tolerance
               && magnitude(width - 2.0 * ref_period) > pin_tolerance)
        release_is_odd($sformatf("RCLK low for %0.3f ns, %0.3f ns after the RST_N release", width, $realtime - rst_rise_time));
    end
  end

  // APB master; the slave's outputs are taken half a cycle before the rising edge
  logic apb_ready_seen = 1'b0;
  logic apb_error_seen = 1'b0;
  logic [7:0] apb_rdata_seen = '0;
  int presetn_falls = 0;
  realtime apb_end_time = 0.0;
  bit apb_busy = 1'b0;

  always @(negedge PCLK) begin
    apb_ready_seen = PREADY;
    apb_error_seen = PSLVERR;
    apb_rdata_seen = PRDATA;
  end

  always @(negedge PRESETn)
    presetn_falls++;

  function automatic realtime apb_skew();
    return $urandom_range(2000, 16000) / 1000.0;
  endfunction

  // one process drives the bus and tests post their accesses to it, so that the access code is not copied
  // into every caller
  bit apb_post_write = 1'b0;
  bit [7:0] apb_post_address = '0;
  bit [7:0] apb_post_wdata = '0;
  int apb_posted = 0;
  int apb_served = 0;
  bit [7:0] apb_result_rdata = '0;
  bit apb_result_error = 1'b0;
  int apb_result_waits = 0;
  bit apb_result_aborted = 1'b0;
  event apb_served_event;

  initial begin : apb_master
    wait (settings_ready);
    forever begin
      int falls;
      int waits;
      bit aborted;
      wait (apb_posted != apb_served);
      waits = 0;
      aborted = 1'b0;
      while (!PRESETn)
        @(posedge PCLK);
      @(posedge PCLK);
      falls = presetn_falls;
      #(apb_skew());
      PSEL = 1'b1;
      PENABLE = 1'b0;
      PWRITE = apb_post_write;
      PADDR = apb_post_address;
      PWDATA = apb_post_write ? apb_post_wdata : 8'($urandom());
      @(posedge PCLK);
      #(apb_skew());
      PENABLE = 1'b1;
      forever begin
        @(posedge PCLK);
        if (presetn_falls != falls || !PRESETn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_ready_seen === 1'b1)
          break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%02h never completed", apb_post_address));
          break;
        end
      end
      if (apb_post_write && !aborted && apb_ready_seen === 1'b1 && apb_rdata_seen !== 8'h00)
        fail($sformatf("write of 0x%02h to 0x%02h completed with PRDATA 0x%02h", apb_post_wdata, apb_post_address,
                       apb_rdata_seen));
      apb_result_rdata = apb_rdata_seen;
      apb_result_error = apb_error_seen;
      apb_result_waits = waits;
      apb_result_aborted = aborted;
      apb_end_time = $realtime;
      apb_served++;
      -> apb_served_event;
      #(apb_skew());
      PSEL = 1'b0;
      PENABLE = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input bit [7:0] address, input bit [7:0] wdata,
                              output bit [7:0] rdata, output bit error, output int waits, output bit aborted);
    int ticket;
    while (apb_busy)
      @(posedge PCLK);
    apb_busy = 1'b1;
    // a MODE write may start the first switch to DIR, whose first RCLK edge gives the FCLK latency
    if (write && address == ADDR_MODE && wdata[0])
      switching_to_dir = 1'b1;
    apb_post_write = write;
    apb_post_address = address;
    apb_post_wdata = wdata;
    ticket = apb_served;
    apb_posted++;
    while (apb_served == ticket)
      @(apb_served_event);
    rdata = apb_result_rdata;
    error = apb_result_error;
    waits = apb_result_waits;
    aborted = apb_result_aborted;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(bit [7:0] address, bit [7:0] data);
    bit [7:0] rdata;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("write of 0x%02h to 0x%02h: PSLVERR %b aborted %b", data, address, error, aborted));
  endtask

  task automatic apb_read(bit [7:0] address, output bit [7:0] data);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, 8'h00, data, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("read of 0x%02h: PSLVERR %b aborted %b", address, error, aborted));
  endtask

  // counts a mismatch instead of printing a summary line, for register sweeps
  task automatic apb_expect(bit [7:0] address, bit [7:0] expected, string label, inout int mismatches);
    bit [7:0] value;
    apb_read(address, value);
    if (value !== expected) begin
      mismatches++;
      fail($sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h", label, address, value, expected));
    end
  endtask

  function automatic bit [7:0] site_address(int site, bit [4:0] offset);
    return ADDR_SITE + 8'(32 * site) + 8'(offset);
  endfunction

  // the model takes the write first, because a lower spare value can raise ABORT before the APB access ends
  task automatic site_write(int site, bit [4:0] offset, bit [7:0] data);
    model.site[site].write_register(offset, data);
    apb_write(site_address(site, offset), data);
  endtask

  function automatic void step(string name);
    $display("STEP %s at %0.2f us", name, $realtime / 1000.0);
  endfunction

  // waits
  task automatic wait_ns(realtime span);
    #(span);
  endtask

  task automatic wait_hold_sampled(bit level, int ticks, string label, output bit ok);
    ok = 1'b1;
    for (int i = 0; hold_sampled != level; i++) begin
      if (i >= ticks) begin
        fail($sformatf("%s: HOLD not %b after %0d RCLK cycles", label, level, ticks));
        ok = 1'b0;
        return;
      end
      @(rclk_tick);
    end
  endtask

  task automatic wait_reset_done(string label);
    for (int i = 0; reset_state != 0; i++) begin
      if (i > 4000) begin
        fail($sformatf("%s: HOLD never fell after the reset", label));
        reset_state = 0;
        return;
      end
      @(rclk_tick);
    end
  endtask

  task automatic wait_tester_idle();
    while (!tester_idle())
      @(fclk_tick);
  endtask

  task automatic wait_quiet();
    wait_tester_idle();
    wait_ns(100.0 * core_period());
    while (hold_sampled)
      @(rclk_tick);
  endtask

  // resets
  int core_resets = 0;

  function automatic void core_reset_begin(bit from_soft_reset);
    core_resets++;
    model.reset();
    reset_was_soft = from_soft_reset || (reset_state != 0 && reset_was_soft);
    reset_state = 1;
    reset_wait = 0;
    abort_pending = 1'b0;
    abort_grace_until = $realtime + 12.0 * core_period();
    collecting = 1'b0;
    rd_bytes.delete();
  endfunction

  // with delays RST_N is released at a random phase of CLK_REF, half of the releases drawn near the race window
  task automatic release_phase();
    realtime offset;
    int span;
    if (!pin_delays)
      return;
    @(posedge CLK_REF);
    if ($urandom_range(0, 1)) begin
      span = int'((release_closes - release_opens + 0.6) * 1000.0);
      offset = release_opens - 0.3 + $urandom_range(0, span) / 1000.0;
      offset = offset - ref_period * $floor(offset / ref_period);
    end else begin
      offset = $urandom_range(0, int'(ref_period * 1000.0)) / 1000.0;
    end
    // never on the edge itself, where the bench's own edge count would race the release
    if (offset < 0.001 || offset > ref_period - 0.001)
      offset = 0.001;
    #(offset);
  endtask

  task automatic pulse_rst_n(realtime length);
    RST_N = 1'b0;
    core_reset_begin(1'b0);
    pulse_excused_until = 1.0e12;
    wait_ns(length);
    release_phase();
    RST_N = 1'b1;
    applied_dir = 1'b0;
    if (reset_release < $realtime)
      reset_release = $realtime;
    pulse_excused_until = $realtime + 100.0;
  endtask

  task automatic pulse_presetn(realtime length);
    PRESETn = 1'b0;
    wait_ns(length);
    PRESETn = 1'b1;
  endtask

  // RD_V and ABORT may fall asynchronously where the soft reset asserts, at the end of the write
  task automatic soft_reset_request();
    async_until = $realtime + 6.0 * apb_period;
    apb_write(ADDR_SOFT_RESET, 8'h01);
    // the soft reset asserts at the PCLK edge that completes its write, and the timing-check judge is told so
    if (pin_delays)
      $display("RESET asserted at %0.3f ns by the soft reset", apb_end_time);
    core_reset_begin(1'b1);
    async_until = apb_end_time + 2.0 * apb_period + 1.0;
    soft_active_from = apb_end_time + 3.0 * apb_period;
    soft_active_to = apb_end_time + 30.0 * apb_period;
    reset_release = apb_end_time + 32.0 * apb_period;
  endtask

  // operations
  task automatic wait_mode(bit dir, string label);
    bit [7:0] value;
    for (int i = 0; ; i++) begin
      apb_read(ADDR_MODE, value);
      if (value[2:0] == {1'b0, dir, dir})
        break;
      if (!value[2] && value[1] != dir) begin
        fail($sformatf("%s: MODE 0x%02h drops busy before the switch to %0d has applied", label, value, dir));
        break;
      end
      if (i > 800) begin
        fail($sformatf("%s: MODE stuck at 0x%02h", label, value));
        break;
      end
    end
    applied_dir = dir;
  endtask

  // switch pause
  // CORE_CLK stands still from the last pulse of the old gate to the first of the new one, which RCLK shows as
  // one long level. The gates are 16 CLK_REF cycles apart, and each side stops and starts on its own falling
  // edge, the FCLK side two FCLK edges behind its enable. To DIR the pause is then 16 CLK_REF cycles less the
  // CLK_REF high phase plus 2.5 to 3.5 FCLK cycles, and to BUF 17 CLK_REF cycles plus the high phase less 1.5 to
  // 2.5 FCLK cycles.
  // Back on CLK_REF the request drops 16 cycles after the first pulse's gate opens, and its two-flop
  // synchronizer, the drain step, the HOLD register and the output register put the fall of HOLD 20 or 21 cycles
  // after that first pulse, by the launch phase.
  int switch_pauses = 0;
  int switch_pause_errors = 0;
  realtime switch_pause_shortest = 1.0e9;
  realtime switch_pause_longest = 0.0;
  int switch_releases = 0;

  task automatic switch_body(bit dir, string label);
    bit ok;
    bit switching;
    int resets;
    realtime high;
    realtime low_bound;
    realtime high_bound;
    realtime hold_release;
    realtime margin;
    switching = (dir != applied_dir);
    resets = core_resets;
    rclk_level_longest = 0.0;
    switching_to_dir = switching && dir;
    hold_falls.delete();
    apb_write(ADDR_MODE, 8'(dir));
    if (switching)
      wait_hold_sampled(1'b1, 16, {label, " switch"}, ok);
    wait_mode(dir, label);
    switching_to_dir = 1'b0;

    if (switching && resets == core_resets) begin
      high = $floor(ref_period * 500.0) / 1000.0;
      if (dir) begin
        low_bound = 16.0 * ref_period - high + 2.5 * fast_period;
        high_bound = low_bound + fast_period;
      end else begin
        high_bound = 17.0 * ref_period + high - 1.5 * fast_period;
        low_bound = high_bound - fast_period;
      end
      // with delays the pause at the pin moves by the two roots' RCLK latencies, and the request reaches the
      // other root's enable synchronizer later against its clock, by at most the larger of those latencies
      margin = 0.02;
      if (pin_delays) begin
        if (ref_latency < 0.0 || fast_latency < 0.0)
          fail($sformatf("%s: RCLK latencies not learnt before the switch check (CLK_REF %0.3f, FCLK %0.3f ns)", label,
                         ref_latency, fast_latency));
        low_bound += dir ? fast_latency - ref_latency : ref_latency - fast_latency;
        high_bound += dir ? fast_latency - ref_latency : ref_latency - fast_latency;
        margin = (ref_latency > fast_latency ? ref_latency : fast_latency) + pin_tolerance;
      end
      switch_pauses++;
      if (rclk_level_longest < switch_pause_shortest)
        switch_pause_shortest = rclk_level_longest;
      if (rclk_level_longest > switch_pause_longest)
        switch_pause_longest = rclk_level_longest;
      if (rclk_level_longest < low_bound - margin || rclk_level_longest > high_bound + margin) begin
        switch_pause_errors++;
        fail($sformatf("%s: the switch to %0s paused RCLK for %0.3f ns, expected %0.3f to %0.3f ns", label,
                       dir ? "DIR" : "BUF", rclk_level_longest, low_bound, high_bound));
      end
      if (!dir) begin
        hold_release = -1.0;
        foreach (hold_falls[i])
          if (hold_release < 0.0 && hold_falls[i] > rclk_longest_end)
            hold_release = hold_falls[i] - rclk_longest_end;
        low_bound = 20.0 * ref_period - high;
        high_bound = 21.0 * ref_period - high;
        // with delays HOLD keeps its own offset from the RCLK edge, which the output window check bounds
        margin = pin_delays ? ref_period / 2.0 : 0.02;
        switch_releases++;
        if (hold_release < low_bound - margin || hold_release > high_bound + margin) begin
          switch_pause_errors++;
          fail($sformatf("%s: HOLD fell %0.3f ns after CORE_CLK restarted on CLK_REF, expected %0.3f or %0.3f ns", label,
                         hold_release, low_bound, high_bound));
        end
      end
    end
  endtask

  function automatic string describe_byte(int index);
    int site;
    int offset;
    site = index / SITE_BYTES;
    offset = index % SITE_BYTES;
    if (offset < BITMAP_BYTES)
      return $sformatf("site %0d bitmap row %0d byte %0d", site, offset / (COLUMNS / 8), offset % (COLUMNS / 8));
    offset -= BITMAP_BYTES;
    if (offset < 2 * ROWS)
      return $sformatf("site %0d row %0d %s", site, offset / 2, (offset % 2) ? "flags" : "count");
    offset -= 2 * ROWS;
    return $sformatf("site %0d column %0d %s", site, offset / 2, (offset % 2) ? "flags" : "count");
  endfunction

  function automatic void compare_readout(string label);
    byte unsigned expected [$];
    int mismatches;
    int length;
    mismatches = 0;
    model.stream(expected);
    length = (rd_bytes.size() < expected.size()) ? rd_bytes.size() : expected.size();
    for (int i = 0; i < length; i++) begin
      if (rd_bytes[i] != expected[i]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("readout %s: %s is 0x%02h, model 0x%02h", label, describe_byte(i), rd_bytes[i], expected[i]));
      end
    end
    note(mismatches == 0 && rd_bytes.size() == expected.size(),
         $sformatf("readout %s: %0d of %0d bytes, %0d differ", label, rd_bytes.size(), expected.size(), mismatches));
    rd_bytes.delete();
  endfunction

  task automatic command_body(bit [7:0] value, string label);
    bit ok;
    rd_bytes.delete();
    collecting = 1'b1;
    apb_write(ADDR_CMD, value);
    wait_hold_sampled(1'b1, 16, label, ok);
    wait_hold_sampled(1'b0, 30000, label, ok);
    collecting = 1'b0;
    if (value[0]) begin
      model.clear();
      note(rd_bytes.size() == 0, $sformatf("%s sends no readout bytes", label));
      rd_bytes.delete();
    end else if (value[1]) begin
      compare_readout(label);
    end
  endtask

  task automatic readout(string label);
    run_command(CMD_READOUT, label);
  endtask

  task automatic clear(string label);
    run_command(CMD_CLEAR, label);
  endtask

  task automatic status_body(string label);
    int mismatches;
    bit [7:0] value;
    mismatches = 0;
    wait_quiet();
    apb_expect(ADDR_CORE_STATUS, {5'b0, model.any_unrepairable(), 2'b00}, label, mismatches);
    apb_expect(ADDR_HEADER_MASK, {4'b0, model.mask_in_force()}, label, mismatches);
    for (int s = 0; s < SITES; s++) begin
      apb_expect(site_address(s, SITE_STATUS), 8'(model.site[s].read_register(SITE_STATUS)), label, mismatches);
      apb_expect(site_address(s, SITE_MR_ROWS_LO), 8'(model.site[s].read_register(SITE_MR_ROWS_LO)), label, mismatches);
      apb_expect(site_address(s, SITE_MR_ROWS_HI), 8'(model.site[s].read_register(SITE_MR_ROWS_HI)), label, mismatches);
      apb_expect(site_address(s, SITE_MR_COLS), 8'(model.site[s].read_register(SITE_MR_COLS)), label, mismatches);
      apb_read(site_address(s, SITE_QUEUE_PEAK), value);
      if (value > 16 || (model.site_vectors(s) == 0 && value != 0)) begin
        mismatches++;
        fail($sformatf("%s: site %0d QUEUE_PEAK %0d with %0d vectors", label, s, value, model.site_vectors(s)));
      end
    end
    if (ABORT !== model.any_unrepairable() || HOLD !== 1'b0) begin
      mismatches++;
      fail($sformatf("%s: ABORT %b HOLD %b at rest, model unrepairable %b", label, ABORT, HOLD, model.any_unrepairable()));
    end
    note(mismatches == 0, $sformatf("status %s", label));
  endtask

  // the long helpers run in one process, which tests call, so that their code is not copied into every caller
  typedef enum int {SERVICE_STATUS, SERVICE_COMMAND, SERVICE_SWITCH} service_t;
  service_t service_kind = SERVICE_STATUS;
  bit [7:0] service_value = '0;
  string service_label = "";
  int service_posted = 0;
  int service_served = 0;
  bit service_busy = 1'b0;
  event service_event;

  initial begin : services
    wait (settings_ready);
    forever begin
      wait (service_posted != service_served);
      case (service_kind)
        SERVICE_STATUS:  status_body(service_label);
        SERVICE_COMMAND: command_body(service_value, service_label);
        default:         switch_body(service_value[0], service_label);
      endcase
      service_served++;
      -> service_event;
    end
  end

  task automatic call_service(service_t kind, bit [7:0] value, string label);
    int ticket;
    while (service_busy)
      @(posedge PCLK);
    service_busy = 1'b1;
    service_kind = kind;
    service_value = value;
    service_label = label;
    ticket = service_served;
    service_posted++;
    while (service_served == ticket)
      @(service_event);
    service_busy = 1'b0;
  endtask

  task automatic check_status(string label);
    call_service(SERVICE_STATUS, 8'h00, label);
  endtask

  task automatic run_command(bit [7:0] value, string label);
    call_service(SERVICE_COMMAND, value, label);
  endtask

  task automatic switch_mode(bit dir, string label);
    call_service(SERVICE_SWITCH, 8'(dir), label);
  endtask

  // stimulus
  function automatic bit [15:0] random_beat(int density);
    bit [15:0] data;
    data = '0;
    for (int s = 0; s < SITES; s++)
      if ($urandom_range(0, 99) < density)
        data[4*s +: 4] = 4'($urandom_range(1, 15));
    return data;
  endfunction

  function automatic burst_segment make_segment(bit [3:0] mask, bit [12:0] start, bit [12:0] stride, int beats, int density);
    burst_segment segment;
    segment = new();
    segment.mask = mask;
    segment.start = start;
    segment.step = stride;
    for (int i = 0; i < beats; i++)
      segment.data.push_back(random_beat(density));
    segment.headers_only = 0;
    segment.burst_limit = 0;
    segment.gap = 1;
    segment.lead = 0;
    return segment;
  endfunction

  function automatic bit [12:0] random_step();
    case ($urandom_range(0, 9))
      0: return 13'd0;
      1: return 13'd1;
      2: return -13'sd1;
      3: return 13'd8;
      4: return 13'd32;
      5: return -13'sd32;
      6: return 13'd9;
      7: return 13'd40;
      default: begin
        bit [11:0] raw;
        raw = 12'($urandom());
        return {raw[11], raw};
      end
    endcase
  endfunction

  // a step whose consecutive vectors never meet in one bank within three beats
  function automatic bit [12:0] conflict_free_step();
    case ($urandom_range(0, 4))
      0: return 13'd8;
      1: return 13'd9;
      2: return 13'd24;
      3: return 13'd40;
      default: return -13'sd8;
    endcase
  endfunction

  function automatic burst_segment random_segment();
    burst_segment segment;
    bit [3:0] mask;
    mask = 4'($urandom_range(1, 15));
    if ($urandom_range(0, 9) == 0)
      mask = 4'($urandom());
    segment = make_segment(mask, 13'($urandom()), random_step(), $urandom_range(20, 300), $urandom_range(10, 90));
    if ($urandom_range(0, 2) == 0)
      segment.burst_limit = $urandom_range(3, 80);
    segment.gap = $urandom_range(1, 5);
    segment.lead = $urandom_range(0, 3);
    if ($urandom_range(0, 19) == 0)
      segment.headers_only = $urandom_range(1, 2);
    return segment;
  endfunction

  task automatic push_and_wait(burst_segment segment);
    segments.push_back(segment);
    wait_tester_idle();
  endtask

  task automatic random_spares(int site, int top);
    site_write(site, SITE_SPARE_ROWS, 8'($urandom_range(0, top)));
    site_write(site, SITE_SPARE_COLS, 8'($urandom_range(0, top)));
  endtask

  task automatic random_map(int site);
    for (int i = 0; i < 13; i++) begin
      if ($urandom_range(0, 2) == 0)
        site_write(site, 5'(i), 8'($urandom_range(0, 15)));
      else
        site_write(site, 5'(i), 8'(i));
    end
    site_write(site, SITE_XOR_LO, 8'($urandom()));
    site_write(site, SITE_XOR_HI, 8'($urandom()));
  endtask

  task automatic set_map(int site, int select [13], bit [12:0] invert);
    for (int i = 0; i < 13; i++)
      site_write(site, 5'(i), 8'(select[i]));
    site_write(site, SITE_XOR_LO, invert[7:0]);
    site_write(site, SITE_XOR_HI, {3'b0, invert[12:8]});
  endtask

  task automatic identity_map(int site);
    int select [13];
    for (int i = 0; i < 13; i++)
      select[i] = i;
    set_map(site, select, '0);
  endtask

  task automatic measure_begin();
    measuring = 1'b1;
    @(fclk_tick);
  endtask

  function automatic int measure_end();
    measuring = 1'b0;
    if (measure_beats == 0)
      return 0;
    return (1000 * measure_beats) / (measure_last - measure_first + 1);
  endfunction

  // background traffic for the switch and reset cases
  bit traffic_run = 1'b0;

  task automatic traffic_begin();
    traffic_run = 1'b1;
    fork
      begin
        while (traffic_run) begin
          if (segments.size() < 2)
            segments.push_back(random_segment());
          @(fclk_tick);
        end
      end
    join_none
  endtask

  task automatic traffic_end();
    traffic_run = 1'b0;
    @(fclk_tick);
    wait_quiet();
  endtask

  // start of every run
  task automatic start_up();
    int mismatches;
    mismatches = 0;
    wait_ns($urandom_range(150, 300));
    PRESETn = 1'b1;
    wait_ns($urandom_range(1, 20) + 0.123);
    release_phase();
    RST_N = 1'b1;
    reset_release = $realtime;
    pulse_excused_until = $realtime + 100.0;
    wait_reset_done("start");
    apb_expect(ADDR_ID, 8'hFB, "start", mismatches);
    apb_expect(ADDR_MODE, 8'h00, "start", mismatches);
    apb_expect(ADDR_SOFT_RESET, 8'h00, "start", mismatches);
    note(mismatches == 0, "start: ID, MODE and SOFT_RESET after reset");
  endtask

  // workload: throughput in DIR, then activity in BUF at the real clocks
  task automatic test_workload();
    int figure;
    int hits;
    burst_segment segment;
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'(12 + 10 * s));
      site_write(s, SITE_SPARE_COLS, 8'(6 + 4 * s));
    end
    switch_mode(1'b1, "workload");

    step("DIR: a conflict-free stream of 4200 data beats in one burst");
    latency_check = 1'b1;
    hits = hold_watch_hits;
    hold_watch = 1'b1;
    measure_begin();
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd8, 4200, 70));
    wait_quiet();
    figure = measure_end();
    hold_watch = 1'b0;
    latency_check = 1'b0;
    $display("FIGURE site_vectors_per_kcycle %0d", figure);
    note(figure >= 1000 && measure_beats == 4200,
         $sformatf("DIR throughput: %0d data beats in %0d FCLK cycles", measure_beats, measure_last - measure_first + 1));
    note(hold_watch_hits == hits, "DIR conflict-free stream never raises HOLD");
    check_status("after the DIR stream");

    switch_mode(1'b0, "workload");
    step("BUF: every word of every site, in bursts");
    $display("FIGURE buf_phase_start_ns %0d", int'($realtime));
    segment = make_segment(4'hF, 13'($urandom()), 13'd1, 8192, 100);
    for (int i = 0; i < 8192; i++)
      for (int s = 0; s < SITES; s++)
        if ($urandom_range(0, 99) < 70)
          segment.data[i][4*s +: 4] = 4'hF;
    segment.burst_limit = $urandom_range(40, 200);
    segment.gap = $urandom_range(1, 4);
    push_and_wait(segment);
    $display("FIGURE buf_phase_end_ns %0d", int'($realtime));
    check_status("after the BUF stream");
    readout("workload");
  endtask

  // ABORT: DR-1, latency on each unrepairable event, two tests separated by CLEAR
  task automatic test_abort();
    int events;
    int phase_low;
    int phase_high;
    burst_segment first;
    burst_segment second;
    burst_segment repeat_test;

    for (int dir = 0; dir < 2; dir++) begin
      if (dir == 1)
        switch_mode(1'b1, "abort");
      site_write(0, SITE_SPARE_ROWS, 8'd0);
      site_write(0, SITE_SPARE_COLS, 8'd0);
      for (int s = 1; s < SITES; s++) begin
        site_write(s, SITE_SPARE_ROWS, 8'd255);
        site_write(s, SITE_SPARE_COLS, 8'd255);
      end
      latency_check = 1'b1;
      events = abort_events;
      first = make_segment(4'hF, 13'($urandom()), 13'd8, 24 + dir, 60);
      for (int i = 0; i < first.data.size(); i++)
        first.data[i][3:0] = 4'h0;
      first.data[first.data.size() - 1][3:0] = 4'($urandom_range(1, 15));
      first.gap = 1;
      second = make_segment(4'hE, 13'($urandom()), 13'd8, 40, 60);
      segments.push_back(first);
      segments.push_back(second);
      wait_tester_idle();
      wait_quiet();
      latency_check = 1'b0;
      note(ABORT === 1'b1 && model.site_unrepairable(0) && abort_events > events,
           $sformatf("DR-1 in %s: ABORT after the last beat of a burst, next header masks site 0", dir ? "DIR" : "BUF"));
      check_status("DR-1");
      clear("DR-1 clear");
      note(ABORT === 1'b0, "ABORT low after CLEAR");
    end

    step("each unrepairable event in DIR, launched in both RCLK phases");
    events = abort_events;
    phase_low = abort_phase[0];
    phase_high = abort_phase[1];
    for (int k = 0; k < 24 && abort_events - events < 10; k++) begin
      burst_segment segment;
      for (int s = 0; s < SITES; s++) begin
        site_write(s, SITE_SPARE_ROWS, 8'($urandom_range(0, 6)));
        site_write(s, SITE_SPARE_COLS, 8'($urandom_range(0, 6)));
      end
      latency_check = 1'b1;
      segment = make_segment(4'hF, 13'($urandom()), conflict_free_step(), $urandom_range(30, 90), $urandom_range(5, 30));
      segment.lead = $urandom_range(0, 3);
      push_and_wait(segment);
      wait_quiet();
      latency_check = 1'b0;
      clear("latency clear");
    end
    note(abort_events - events >= 10 && abort_phase[0] > phase_low && abort_phase[1] > phase_high,
         $sformatf("ABORT latency: %0d events (%0d and %0d by RCLK phase), worst %0.2f cycles, bound 12",
                   abort_events - events, abort_phase[0] - phase_low, abort_phase[1] - phase_high,
                   abort_latency_worst[1] / fast_period));

    step("two tests separated by CLEAR, the second repeating the fails of the first");
    switch_mode(1'b0, "abort");
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'(20 + s));
      site_write(s, SITE_SPARE_COLS, 8'(8 + s));
    end
    first = make_segment(4'hF, 13'($urandom()), 13'd9, 600, 60);
    repeat_test = new();
    repeat_test.mask = first.mask;
    repeat_test.start = first.start;
    repeat_test.step = first.step;
    repeat_test.data = first.data;
    repeat_test.burst_limit = 50;
    repeat_test.gap = 2;
    push_and_wait(first);
    check_status("DR-3 first test");
    readout("DR-3 first test");

    step("the unrepairable flag stays set when the spares are raised again");
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd0);
      site_write(s, SITE_SPARE_COLS, 8'd0);
    end
    check_status("spares lowered to 0");
    note(model.any_unrepairable(), "a site is unrepairable with no spares");
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd255);
      site_write(s, SITE_SPARE_COLS, 8'd255);
    end
    check_status("spares raised after the flag set");
    clear("DR-3 clear");
    check_status("DR-3 after CLEAR");
    push_and_wait(repeat_test);
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd1, 300, 80));
    check_status("DR-3 second test");
    readout("DR-3 second test");
  endtask

  // a CLEAR against a site 0 queue filled by same-bank vectors on other words, written a given number of FCLK cycles
  // after the tester resumes from a HOLD pause. The tester drops the rest of the burst once the CLEAR's HOLD stops it,
  // so site 0 must read as cleared afterwards.
  task automatic queued_clear(int delay, string label, inout int mismatches);
    int served;
    bit ok;
    segments.push_back(make_segment(4'h1, {8'($urandom_range(0, 127)), 5'($urandom())}, 13'd32, 120, 100));
    wait_hold_sampled(1'b1, 200, label, ok);
    wait_hold_sampled(1'b0, 200, label, ok);
    repeat (delay)
      @(fclk_tick);
    served = apb_served;
    fork
      clear(label);
      begin
        wait (apb_served != served);
        drop_on_hold = 1'b1;
      end
    join
    drop_on_hold = 1'b0;
    wait_tester_idle();
    apb_expect(site_address(0, SITE_STATUS), 8'(model.site[0].read_register(SITE_STATUS)), label, mismatches);
    apb_expect(site_address(0, SITE_MR_ROWS_LO), 8'(model.site[0].read_register(SITE_MR_ROWS_LO)), label, mismatches);
    apb_expect(site_address(0, SITE_MR_ROWS_HI), 8'(model.site[0].read_register(SITE_MR_ROWS_HI)), label, mismatches);
    apb_expect(site_address(0, SITE_QUEUE_PEAK), 8'h00, label, mismatches);
  endtask

  // steady-rate window: from the 64th to the 994th vector of one site at the pins, 930 vector intervals
  localparam int STEADY_FIRST = 64;
  localparam int STEADY_SPAN = 930;

  // a site's vectors on one bank with a step of one row, offered on that many beats of every period, spread evenly.
  // The other beats carry zero vectors and still advance the address.
  function automatic burst_segment paced_segment(int site, int vectors, int offered, int period);
    burst_segment segment;
    bit [15:0] data;
    segment = make_segment(4'(1 << site), 13'($urandom()), 13'd32, 0, 0);
    for (int beat = 0; vectors > 0; beat++) begin
      data = '0;
      if ((beat * offered) % period < offered) begin
        data[4*site +: 4] = 4'($urandom_range(1, 15));
        vectors--;
      end
      segment.data.push_back(data);
    end
    return segment;
  endfunction

  // vectors of a site per 1000 core cycles over the steady window, rounded, the window's length in core cycles, and
  // the RCLK rises that sampled HOLD high within it
  task automatic steady_window(int site, burst_segment segment, output int rate, output real cycles, output int holds);
    int base;
    int count;
    int hits;
    realtime first;
    rate = 0;
    cycles = 0.0;
    holds = -1;
    hits = hold_watch_hits;
    hold_watch = 1'b1;
    base = model.site_vectors(site);
    first = -1.0;
    segments.push_back(segment);
    forever begin
      @(fclk_tick);
      count = model.site_vectors(site) - base;
      if (count == STEADY_FIRST && first < 0.0) begin
        first = $realtime;
        hits = hold_watch_hits;
      end
      if (count == STEADY_FIRST + STEADY_SPAN) begin
        cycles = ($realtime - first) / core_period();
        holds = hold_watch_hits - hits;
        rate = int'(1000.0 * STEADY_SPAN / cycles);
        break;
      end
      if (tester_idle())
        break;
    end
    wait_quiet();
    hold_watch = 1'b0;
  endtask

  // full-offer window: from an RCLK rise at which the tester samples HOLD low after a pause to a later one, over whole
  // HOLD periods
  // The vectors counted at the pins differ from half the window's cycles by what the core holds at the two ends and by
  // the pairs of takes. In BUF the core holds 6 to 19 vectors at such an end, so a window of 32,000 cycles keeps the
  // allowance of 14 below half a vector a kilocycle.
  localparam int FULL_OFFER_CYCLES_DIR = 4000;
  localparam int FULL_OFFER_CYCLES_BUF = 32000;
  localparam int FULL_OFFER_ALLOWANCE_DIR = 1;
  localparam int FULL_OFFER_ALLOWANCE_BUF = 14;

  // the longest HOLD loop in core cycles, which gives the fewest pauses a window holds
  // The tester is stopped for at most 31.5 core cycles in DIR, and 3 FCLK cycles more in BUF, where its last beat
  // crosses the FIFO. A loop sends 2 header beats more than the sites take in it, one beat an FCLK cycle.
  function automatic real longest_loop();
    real ratio;
    real stopped;
    ratio = fast_period / core_period();
    stopped = applied_dir ? 31.5 : 3.0 * ratio + 31.5;
    return (2.0 * ratio + stopped) / (1.0 - ratio / 2.0);
  endfunction

  // start phases of the HOLD loop, which in BUF drift against the core clock
  localparam int LOOP_PHASES_BUF = 16;

  // site queue threshold and the highest level of one HOLD loop at one vector a beat
  // In DIR the worst case reaches the threshold at a launch edge E0. The HOLD register takes stat_hold at E3, the pin
  // rises at E4, the tester samples it at E5.5 and launches its 4 beats at E6 to E9, and the last one is written at
  // E12. The 12 writes meet 6 takes, which come in pairs every four cycles. In BUF beat_issue lets 4 more vectors into
  // the queue (E1 to E4) against 2 takes.
  localparam int QUEUE_THRESHOLD = 7;
  localparam int LOOP_PEAK_DIR = 13;
  localparam int LOOP_PEAK_BUF = 9;

  task automatic full_offer(int length, output int rate [SITES], output int vectors [SITES], output real cycles,
                            output int pauses);
    burst_segment segment;
    int base [SITES];
    int first [SITES];
    int first_pauses;
    int stopped;
    realtime first_time;
    bit started;
    bit done;
    bit previous;

    for (int s = 0; s < SITES; s++) begin
      rate[s] = 0;
      vectors[s] = 0;
      base[s] = model.site_vectors(s);
    end
    cycles = 0.0;
    pauses = 0;
    first_pauses = 0;
    first_time = 0.0;
    started = 1'b0;
    done = 1'b0;

    // the tester takes all 4 beats after each HOLD, so that the DIR loop repeats exactly
    worst_reaction = 1'b1;
    segment = make_segment(4'hF, 13'($urandom()), 13'd32, STEADY_FIRST + length / 2 + 400, 100);
    previous = hold_sampled;
    stopped = hold_pauses;
    segments.push_back(segment);
    while (!done && !tester_idle()) begin
      @(rclk_tick);
      if (previous && !hold_sampled && hold_pauses != stopped) begin
        stopped = hold_pauses;
        if (!started) begin
          started = 1'b1;
          for (int s = 0; s < SITES; s++)
            if (model.site_vectors(s) - base[s] < STEADY_FIRST)
              started = 1'b0;
          if (started) begin
            first_time = $realtime;
            first_pauses = hold_pauses;
            for (int s = 0; s < SITES; s++)
              first[s] = model.site_vectors(s);
          end
        end else if ($realtime - first_time >= length * core_period()) begin
          cycles = ($realtime - first_time) / core_period();
          pauses = hold_pauses - first_pauses;
          for (int s = 0; s < SITES; s++) begin
            vectors[s] = model.site_vectors(s) - first[s];
            rate[s] = int'(1000.0 * vectors[s] / cycles);
          end
          done = 1'b1;
        end
      end
      previous = hold_sampled;
    end

    drop_on_hold = 1'b1;
    wait_tester_idle();
    drop_on_hold = 1'b0;
    worst_reaction = 1'b0;
    wait_quiet();
  endtask

  // one HOLD loop on site 0 from an empty queue, one vector a beat on the bank of the last and another word
  // The burst starts at an FCLK rise in the given part of the RCLK period. The tester sends all 4 beats after HOLD and
  // then drops the rest of the burst. CLEAR sets QUEUE_PEAK to 0 first.
  task automatic hold_loop(int part, int parts, string label, output int peak, output int pauses, output bit [7:0] status,
                           output bit [7:0] core_status);
    burst_segment segment;
    realtime period;
    realtime phase;
    bit [7:0] value;

    clear(label);
    period = 2.0 * core_period();
    forever begin
      @(negedge FCLK);
      phase = $realtime + fast_period / 2.0 - last_rclk_rise;
      while (phase >= period)
        phase -= period;
      if (phase >= part * period / parts && phase < (part + 1) * period / parts)
        break;
    end

    segment = make_segment(4'h1, 13'($urandom()), 13'd32, 200, 100);
    pauses = hold_pauses;
    worst_reaction = 1'b1;
    drop_on_hold = 1'b1;
    segments.push_back(segment);
    wait_tester_idle();
    drop_on_hold = 1'b0;
    worst_reaction = 1'b0;
    pauses = hold_pauses - pauses;
    wait_quiet();

    apb_read(site_address(0, SITE_QUEUE_PEAK), value);
    peak = value;
    apb_read(site_address(0, SITE_STATUS), status);
    apb_read(ADDR_CORE_STATUS, core_status);
  endtask

  // bank pipeline: conflicts, forwarding, same-row counts and HOLD pauses
  task automatic test_pipeline();
    int figure;
    int hits;
    int rate;
    real cycles;
    int holds;
    int slowest;
    int pauses;
    int mismatches;
    int select [13];
    bit [7:0] value;
    burst_segment segment;
    int offer_rate [SITES];
    int offer_vectors [SITES];
    int offered;
    int fewest;
    int peak;
    int worst;
    bit [7:0] status;
    bit [7:0] core_status;

    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd40);
      site_write(s, SITE_SPARE_COLS, 8'd40);
    end

    step("site 1 sees A,B,A,B, site 2 A,A,B,B and site 3 one word, all on one bank, for a step of one row");
    for (int i = 0; i < 13; i++)
      select[i] = i;
    for (int i = 5; i < 13; i++)
      select[i] = 15;
    select[6] = 5;
    set_map(1, select, '0);
    for (int i = 5; i < 12; i++)
      select[i] = i + 1;
    select[12] = 15;
    set_map(2, select, '0);
    for (int i = 5; i < 13; i++)
      select[i] = 15;
    set_map(3, select, 13'h0A0);

    switch_mode(1'b1, "pipeline");

    step("three same-bank vectors on different words, in every bank");
    for (int bank = 0; bank < 4; bank++) begin
      segment = make_segment(4'hF, {8'($urandom()), 2'(bank), 3'($urandom())}, 13'd32, 3, 100);
      segment.lead = 2;
      push_and_wait(segment);
      segment = make_segment(4'h1, {8'($urandom()), 2'(bank), 3'($urandom())}, -13'sd32, 4, 100);
      push_and_wait(segment);
    end
    wait_quiet();
    check_status("three same-bank vectors");

    step("a long same-bank run on site 0: one extra cycle a vector");
    measure_begin();
    push_and_wait(make_segment(4'h1, 13'($urandom()), 13'd32, 600, 100));
    wait_quiet();
    figure = measure_end();
    $display("FIGURE same_bank_vectors_per_kcycle %0d", figure);
    note(figure >= 400 && figure <= 560, $sformatf("same-bank run: %0d vectors per 1000 cycles, near 500", figure));
    apb_read(site_address(0, SITE_QUEUE_PEAK), value);
    note(value >= QUEUE_THRESHOLD && value <= LOOP_PEAK_DIR, $sformatf("site 0 QUEUE_PEAK %0d after the same-bank run", value));
    note(hold_pauses > 0, $sformatf("HOLD paused the tester %0d times", hold_pauses));
    pauses = hold_pauses;

    step("one a cycle: same word, A,A,B,B,C,C and one row across banks");
    hits = hold_watch_hits;
    hold_watch = 1'b1;
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd0, 300, 100));
    push_and_wait(make_segment(4'hC, 13'($urandom()), 13'd32, 300, 100));
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd8, 300, 100));
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd9, 300, 100));
    wait_quiet();
    hold_watch = 1'b0;
    note(hold_watch_hits == hits, "same word, A,A,B,B,C,C and same-row runs never raise HOLD in DIR");
    check_status("one-a-cycle runs");

    step("same-row fails across the spare-column threshold, back to back");
    identity_map(1);
    site_write(0, SITE_SPARE_COLS, 8'd6);
    site_write(1, SITE_SPARE_COLS, 8'd3);
    site_write(2, SITE_SPARE_COLS, 8'd9);
    site_write(3, SITE_SPARE_COLS, 8'd1);
    push_and_wait(make_segment(4'hF, {8'($urandom()), 5'd0}, 13'd1, 96, 70));
    push_and_wait(make_segment(4'hF, {8'($urandom()), 5'd0}, 13'd8, 64, 70));
    push_and_wait(make_segment(4'hF, {8'($urandom()), 5'd3}, 13'd4, 64, 90));
    check_status("same-row threshold");

    step("same row in another bank behind a stall, against spares with their upper bits set");
    // with p[3] = l[0] and p[5] = l[1] the vectors ..01, ..10 and ..11 of a step of one fall on the words (r, b),
    // (r', b^1) and (r', b), so the third stalls behind the write of the first while its row moves from R to D
    select = '{2, 3, 4, 0, 5, 1, 6, 7, 8, 9, 10, 11, 12};
    for (int s = 0; s < SITES; s++)
      set_map(s, select, '0);
    site_write(0, SITE_SPARE_COLS, 8'd70);
    site_write(1, SITE_SPARE_COLS, 8'd134);
    site_write(2, SITE_SPARE_COLS, 8'd100);
    site_write(3, SITE_SPARE_COLS, 8'd200);
    push_and_wait(make_segment(4'hF, {8'($urandom()), 5'd1}, 13'd1, 128, 100));
    check_status("same row behind a stall");
    for (int s = 0; s < SITES; s++)
      identity_map(s);

    step("steady rate of a same-bank run on other words, each site in turn, DIR");
    // the offer is a vector every other beat, the specified rate, so that HOLD stays low. A site that falls behind fills
    // its queue, and HOLD then costs the window three cycles or more.
    slowest = 1000;
    for (int s = 0; s < SITES; s++) begin
      steady_window(s, paced_segment(s, STEADY_FIRST + STEADY_SPAN + 8, 1, 2), rate, cycles, holds);
      note(rate == 500 && holds == 0,
           $sformatf("DIR site %0d steady same-bank rate: %0d vectors in %0.1f cycles, %0d a kcycle, HOLD high at %0d RCLK rises",
                     s, STEADY_SPAN, cycles, rate, holds));
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE same_bank_steady_vectors_per_kcycle %0d", slowest);

    step("steady rate of one word and of word pairs A,A,B,B on one bank, every site, DIR");
    steady_window(0, make_segment(4'hF, 13'($urandom()), 13'd0, STEADY_FIRST + STEADY_SPAN + 8, 100), rate, cycles, holds);
    note(rate == 1000 && holds == 0,
         $sformatf("DIR one-word steady rate: %0d vectors in %0.1f cycles, %0d a kcycle, HOLD high at %0d RCLK rises",
                   STEADY_SPAN, cycles, rate, holds));
    // p[11:5] = l[12:6] and p[12] = 0, so a step of one logical row visits each physical row twice
    for (int i = 0; i < 13; i++)
      select[i] = (i < 5) ? i : i + 1;
    select[12] = 15;
    for (int s = 0; s < SITES; s++)
      set_map(s, select, '0);
    steady_window(0, make_segment(4'hF, 13'($urandom()), 13'd32, STEADY_FIRST + STEADY_SPAN + 8, 100), rate, cycles, holds);
    note(rate == 1000 && holds == 0,
         $sformatf("DIR A,A,B,B steady rate: %0d vectors in %0.1f cycles, %0d a kcycle, HOLD high at %0d RCLK rises",
                   STEADY_SPAN, cycles, rate, holds));
    for (int s = 0; s < SITES; s++)
      identity_map(s);
    check_status("steady-rate runs, DIR");

    step("full offer of same-bank vectors on other words to every site, DIR");
    clear("before the full offer, DIR");
    full_offer(FULL_OFFER_CYCLES_DIR, offer_rate, offer_vectors, cycles, pauses);
    fewest = int'($floor(cycles / longest_loop())) - 1;
    slowest = 1000;
    for (int s = 0; s < SITES; s++) begin
      apb_read(site_address(s, SITE_QUEUE_PEAK), value);
      note(offer_rate[s] == 500 && magnitude(offer_vectors[s] - cycles / 2.0) <= FULL_OFFER_ALLOWANCE_DIR && pauses >= fewest
           && value <= LOOP_PEAK_DIR,
           $sformatf("DIR site %0d full offer: %0d vectors in %0.1f cycles (allowance %0d), %0d a kcycle, %0d HOLD pauses (at least %0d), QUEUE_PEAK %0d",
                     s, offer_vectors[s], cycles, FULL_OFFER_ALLOWANCE_DIR, offer_rate[s], pauses, fewest, value));
      if (offer_rate[s] < slowest)
        slowest = offer_rate[s];
    end
    $display("FIGURE same_bank_full_offer_vectors_per_kcycle %0d", slowest);
    check_status("full offer, DIR");

    step("one HOLD loop on site 0 from each RCLK phase, DIR");
    worst = 0;
    for (int part = 0; part < 2; part++) begin
      hold_loop(part, 2, $sformatf("DIR HOLD loop %0d", part), peak, pauses, status, core_status);
      note(pauses == 1 && peak <= LOOP_PEAK_DIR && !status[1] && !core_status[1],
           $sformatf("DIR HOLD loop from RCLK phase %0d of 2: %0d pause, QUEUE_PEAK %0d, STATUS 0x%02h, CORE_STATUS 0x%02h",
                     part, pauses, peak, status, core_status));
      if (peak > worst)
        worst = peak;
    end
    note(worst == LOOP_PEAK_DIR, $sformatf("DIR HOLD loop: worst QUEUE_PEAK %0d, derived %0d", worst, LOOP_PEAK_DIR));
    check_status("HOLD loops, DIR");

    step("bursts broken by HOLD pauses in DIR");
    identity_map(2);
    pauses = hold_pauses;
    segment = make_segment(4'h3, 13'($urandom()), 13'd32, 400, 80);
    push_and_wait(segment);
    segment = make_segment(4'h7, 13'($urandom()), 13'd16, 300, 80);
    segment.burst_limit = 37;
    push_and_wait(segment);
    note(hold_pauses > pauses, $sformatf("DIR: HOLD broke bursts %0d times", hold_pauses - pauses));

    step("CLEAR against a deep site queue, at each phase of the HOLD pauses");
    // every failing row of site 0 is must-repair, so a vector that lands after the sweep shows in MR_ROWS
    site_write(0, SITE_SPARE_ROWS, 8'd255);
    site_write(0, SITE_SPARE_COLS, 8'd0);
    worst_reaction = 1'b1;
    mismatches = 0;
    for (int delay = 0; delay < 42; delay += 3)
      queued_clear(delay, $sformatf("CLEAR %0d FCLK cycles after HOLD fell", delay), mismatches);
    switch_mode(1'b0, "pipeline");
    for (int delay = 0; delay < 42; delay += 3)
      queued_clear(delay, $sformatf("BUF CLEAR %0d FCLK cycles after HOLD fell", delay), mismatches);
    switch_mode(1'b1, "pipeline");
    worst_reaction = 1'b0;
    note(mismatches == 0, "site 0 drained before each CLEAR swept it");
    site_write(0, SITE_SPARE_ROWS, 8'd40);
    site_write(0, SITE_SPARE_COLS, 8'd70);

    step("readout and CLEAR against a running stream");
    segments.push_back(make_segment(4'hB, 13'($urandom()), random_step(), 800, 60));
    wait_ns(1500.0);
    readout("readout in mid-traffic, DIR");
    wait_tester_idle();
    segment = make_segment(4'hF, 13'($urandom()), 13'd32, 1500, 60);
    segments.push_back(segment);
    wait_ns(2000.0);
    clear("CLEAR in mid-traffic");
    wait_tester_idle();

    step("bursts broken by HOLD pauses in BUF");
    switch_mode(1'b0, "pipeline");
    pauses = hold_pauses;
    push_and_wait(make_segment(4'h1, 13'($urandom()), 13'd32, 500, 100));
    segment = make_segment(4'hF, 13'($urandom()), 13'd32, 400, 60);
    segment.burst_limit = 23;
    push_and_wait(segment);
    note(hold_pauses > pauses, $sformatf("BUF: HOLD broke bursts %0d times", hold_pauses - pauses));

    step("steady rate of a same-bank run on other words, each site in turn, BUF");
    // two CLK_REF cycles a vector, offered as the nearest whole number of vectors in 40 FCLK cycles, 31 at 6.451 ns
    offered = int'(40.0 * fast_period / (2.0 * ref_period));
    for (int s = 0; s < SITES; s++) begin
      steady_window(s, paced_segment(s, STEADY_FIRST + STEADY_SPAN + 8, offered, 40), rate, cycles, holds);
      note(rate == 500 && holds == 0,
           $sformatf("BUF site %0d steady same-bank rate: %0d vectors in %0.1f core cycles, %0d a kcycle, HOLD high at %0d RCLK rises",
                     s, STEADY_SPAN, cycles, rate, holds));
    end

    step("full offer of same-bank vectors on other words to every site, BUF");
    clear("before the full offer, BUF");
    full_offer(FULL_OFFER_CYCLES_BUF, offer_rate, offer_vectors, cycles, pauses);
    fewest = int'($floor(cycles / longest_loop())) - 1;
    for (int s = 0; s < SITES; s++) begin
      apb_read(site_address(s, SITE_QUEUE_PEAK), value);
      note(offer_rate[s] == 500 && magnitude(offer_vectors[s] - cycles / 2.0) <= FULL_OFFER_ALLOWANCE_BUF && pauses >= fewest
           && value <= LOOP_PEAK_BUF,
           $sformatf("BUF site %0d full offer: %0d vectors in %0.1f core cycles (allowance %0d), %0d a kcycle, %0d HOLD pauses (at least %0d), QUEUE_PEAK %0d",
                     s, offer_vectors[s], cycles, FULL_OFFER_ALLOWANCE_BUF, offer_rate[s], pauses, fewest, value));
    end
    check_status("full offer, BUF");

    step("one HOLD loop on site 0 from each RCLK phase, BUF");
    worst = 0;
    for (int part = 0; part < LOOP_PHASES_BUF; part++) begin
      hold_loop(part, LOOP_PHASES_BUF, $sformatf("BUF HOLD loop %0d", part), peak, pauses, status, core_status);
      note(pauses == 1 && peak <= LOOP_PEAK_BUF && !status[1] && !core_status[1],
           $sformatf("BUF HOLD loop from RCLK phase %0d of %0d: %0d pause, QUEUE_PEAK %0d, STATUS 0x%02h, CORE_STATUS 0x%02h",
                     part, LOOP_PHASES_BUF, pauses, peak, status, core_status));
      if (peak > worst)
        worst = peak;
    end
    // where the tester's beats outrun the site by little the queue settles at its threshold, so the derived peak is a bound
    // and the peak reached is a recorded figure of the speed grade
    note(worst >= QUEUE_THRESHOLD && worst <= LOOP_PEAK_BUF,
         $sformatf("BUF HOLD loop: worst QUEUE_PEAK %0d, from the threshold %0d to the derived %0d", worst, QUEUE_THRESHOLD,
                   LOOP_PEAK_BUF));
    $display("FIGURE buf_hold_loop_queue_peak %0d", worst);
    check_status("pipeline end");
    readout("pipeline end, BUF");
  endtask

  // a CLEAR with one burst sent while its sweep runs, by a tester that ignores HOLD; the site 0 STATUS read
  // after the burst tells whether the sweep outlasted it
  task automatic sweep_burst(int beats, bit last_empty, string label, output bit [7:0] status,
                             input burst_segment given = null);
    burst_segment segment;
    bit loaded;
    apb_write(ADDR_CMD, CMD_CLEAR);
    for (int i = 0; i < 100; i++) begin
      apb_read(site_address(0, SITE_STATUS), status);
      if (status[3])
        break;
    end
    if (!status[3])
      fail($sformatf("%s: the sweep of the CLEAR was not seen in site 0 STATUS", label));
    model.clear();
    abort_grace_until = $realtime + 12.0 * core_period();
    loaded = (given != null);
    if (loaded) begin
      segment = given;
    end else begin
      segment = make_segment(4'hF, 13'($urandom()), 13'd1, beats, 100);
      if (last_empty)
        segment.data[beats - 1] = 16'h0000;
    end
    ignore_hold = 1'b1;
    push_and_wait(segment);
    ignore_hold = 1'b0;
    apb_read(site_address(0, SITE_STATUS), status);
  endtask

  // APB registers, commands, MODE and the soft reset
  task automatic test_registers();
    int mismatches;
    bit [7:0] value;
    bit error;
    int waits;
    bit aborted;
    int errors_seen;
    realtime begun;
    bit dir_seen;
    bit sweep_busy;
    bit [7:0] spares_kept [SITES];
    int select [13];
    burst_segment segment;

    step("PCLK registers answer at once");
    mismatches = 0;
    for (int pass = 0; pass < 2; pass++) begin
      apb_transfer(1'b0, ADDR_ID, 8'h00, value, error, waits, aborted);
      if (value != 8'hFB || error || waits != 0)
        mismatches++;
      apb_transfer(1'b0, ADDR_MODE, 8'h00, value, error, waits, aborted);
      if (value != 8'h00 || error || waits != 0)
        mismatches++;
      apb_transfer(1'b0, ADDR_SOFT_RESET, 8'h00, value, error, waits, aborted);
      if (value != 8'h00 || error || waits != 0)
        mismatches++;
      apb_transfer(1'b1, ADDR_ID, 8'h5A, value, error, waits, aborted);
      if (error || waits != 0)
        mismatches++;
    end
    note(mismatches == 0, "ID, MODE and SOFT_RESET answer with no wait state, ID is read-only");

    step("core registers at reset");
    mismatches = 0;
    apb_expect(ADDR_CMD, 8'h00, "CMD", mismatches);
    apb_expect(ADDR_CORE_STATUS, 8'h00, "CORE_STATUS", mismatches);
    apb_expect(ADDR_HEADER_MASK, 8'h00, "HEADER_MASK", mismatches);
    for (int s = 0; s < SITES; s++)
      for (int o = 0; o < 32; o++) begin
        int expected;
        expected = model.site[s].read_register(5'(o));
        if (o == SITE_QUEUE_PEAK)
          expected = 0;
        apb_expect(site_address(s, 5'(o)), 8'(expected), "site register at reset", mismatches);
      end
    note(mismatches == 0, "core and site registers hold their reset values");

    step("unmapped addresses");
    errors_seen = 0;
    mismatches = 0;
    for (int a = 0; a < 128; a++) begin
      if (a <= 2 || (a >= 16 && a <= 18))
        continue;
      apb_transfer(1'b0, 8'(a), 8'h00, value, error, waits, aborted);
      if (!error || value != 0)
        mismatches++;
      apb_transfer(1'b1, 8'(a), 8'($urandom()), value, error, waits, aborted);
      if (!error)
        mismatches++;
      errors_seen++;
    end
    note(mismatches == 0, $sformatf("%0d unmapped addresses complete with PSLVERR and read 0", errors_seen));

    step("every site register written and read back, read-only ones ignore writes");
    mismatches = 0;
    for (int s = 0; s < SITES; s++)
      for (int o = 0; o < 32; o++)
        if (o != SITE_SPARE_ROWS && o != SITE_SPARE_COLS) begin
          bit [7:0] data;
          data = 8'($urandom());
          model.site[s].write_register(5'(o), data);
          apb_transfer(1'b1, site_address(s, 5'(o)), data, value, error, waits, aborted);
          if (error)
            mismatches++;
        end
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'($urandom_range(100, 255)));
      site_write(s, SITE_SPARE_COLS, 8'($urandom_range(100, 255)));
    end
    for (int s = 0; s < SITES; s++)
      for (int o = 0; o < 32; o++) begin
        int expected;
        expected = model.site[s].read_register(5'(o));
        if (o == SITE_QUEUE_PEAK)
          expected = 0;
        apb_expect(site_address(s, 5'(o)), 8'(expected), "site register readback", mismatches);
      end
    apb_transfer(1'b1, ADDR_CORE_STATUS, 8'hFF, value, error, waits, aborted);
    if (error)
      mismatches++;
    apb_transfer(1'b1, ADDR_HEADER_MASK, 8'hFF, value, error, waits, aborted);
    if (error)
      mismatches++;
    apb_expect(ADDR_CORE_STATUS, 8'h00, "CORE_STATUS after a write", mismatches);
    apb_expect(ADDR_HEADER_MASK, 8'h00, "HEADER_MASK after a write", mismatches);
    note(mismatches == 0, "site registers read back, read-only and unused offsets ignore writes");

    step("traffic through the maps just written, through every rotation of the selects and through the zero bits");
    push_and_wait(make_segment(4'hF, 13'($urandom()), random_step(), 200, 70));
    check_status("random maps");
    for (int rotation = 1; rotation <= 13; rotation++) begin
      wait_quiet();
      for (int i = 0; i < 13; i++)
        select[i] = (rotation < 13) ? (i + rotation) % 13 : 13 + i % 3;
      for (int s = 0; s < SITES; s++)
        set_map(s, select, 13'($urandom()));
      push_and_wait(make_segment(4'hF, 13'($urandom()), 13'($urandom()) | 13'd1, 40, 70));
    end
    wait_quiet();
    readout("select rotations");
    for (int s = 0; s < SITES; s++) begin
      identity_map(s);
      random_spares(s, 20);
    end

    step("header in force: a full header alone, then a lone first header beat");
    segment = make_segment(4'hA, 13'($urandom()), 13'd5, 0, 0);
    segment.headers_only = 2;
    push_and_wait(segment);
    segment = make_segment(4'h5, 13'($urandom()), 13'd5, 0, 0);
    segment.headers_only = 1;
    push_and_wait(segment);
    wait_quiet();
    mismatches = 0;
    apb_expect(ADDR_HEADER_MASK, 8'h0A, "HEADER_MASK", mismatches);
    note(mismatches == 0 && model.mask_in_force() == 4'hA, "header in force after a header-only burst and a lone header beat");

    step("CLEAR keeps the maps, the spares and the header");
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd9, 300, 70));
    clear("CLEAR");
    mismatches = 0;
    for (int s = 0; s < SITES; s++)
      for (int o = 0; o <= 5'h17; o++)
        if (o != SITE_QUEUE_PEAK)
          apb_expect(site_address(s, 5'(o)), 8'(model.site[s].read_register(5'(o))), "after CLEAR", mismatches);
    for (int s = 0; s < SITES; s++)
      apb_expect(site_address(s, SITE_QUEUE_PEAK), 8'h00, "QUEUE_PEAK after CLEAR", mismatches);
    apb_expect(ADDR_HEADER_MASK, {4'b0, model.mask_in_force()}, "HEADER_MASK after CLEAR", mismatches);
    note(mismatches == 0, "CLEAR keeps maps, spares and header and zeroes the counters");

    step("CMD during a CLEAR is ignored, BUSY and HOLD show in CORE_STATUS");
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd9, 300, 70));
    wait_quiet();
    collecting = 1'b1;
    rd_bytes.delete();
    apb_write(ADDR_CMD, CMD_CLEAR);
    apb_write(ADDR_CMD, CMD_READOUT);
    apb_read(ADDR_CORE_STATUS, value);
    note(value[0] == 1'b1 && value[3] == 1'b1, $sformatf("CORE_STATUS 0x%02h shows BUSY and HOLD during CLEAR", value));
    apb_read(site_address(2, SITE_STATUS), value);
    note(value[3] == 1'b1, $sformatf("site STATUS 0x%02h shows BUSY during the sweep", value));
    begin
      bit ok;
      wait_hold_sampled(1'b0, 30000, "CLEAR", ok);
    end
    model.clear();
    wait_ns(2000.0);
    collecting = 1'b0;
    note(rd_bytes.size() == 0, $sformatf("READOUT written during CLEAR is ignored (%0d bytes)", rd_bytes.size()));
    rd_bytes.delete();
    check_status("after CMD during CLEAR");

    step("both command bits: CLEAR runs, READOUT is ignored");
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd9, 300, 70));
    run_command(CMD_CLEAR | CMD_READOUT, "CLEAR with READOUT");
    check_status("after both command bits");

    step("MODE written during a switch is taken after it");
    apb_write(ADDR_MODE, 8'h01);
    apb_read(ADDR_MODE, value);
    note(value[0] == 1'b1 && value[2] == 1'b1, $sformatf("MODE 0x%02h shows the request and busy during a switch", value));
    apb_write(ADDR_MODE, 8'h00);
    dir_seen = 1'b0;
    begun = $realtime;
    for (int i = 0; i < 2000; i++) begin
      apb_read(ADDR_MODE, value);
      if (value[1])
        dir_seen = 1'b1;
      if (value[2:0] == 3'b000 && dir_seen)
        break;
    end
    applied_dir = 1'b0;
    note(dir_seen && value[2:0] == 3'b000, $sformatf("MODE 0 written during a switch to DIR: back in BUF after %0.0f ns", $realtime - begun));
    apb_write(ADDR_MODE, 8'h01);
    apb_write(ADDR_MODE, 8'h00);
    apb_write(ADDR_MODE, 8'h01);
    wait_mode(1'b1, "MODE rewritten");
    wait_ns(3000.0);
    apb_read(ADDR_MODE, value);
    note(value[2:0] == 3'b011, $sformatf("MODE 0x%02h after 1, 0, 1 written during a switch", value));

    step("an access during a switch completes after CORE_CLK runs again");
    apb_write(ADDR_MODE, 8'h00);
    apb_transfer(1'b0, site_address(1, SITE_COLUMNS), 8'h00, value, error, waits, aborted);
    note(value == COLUMNS && !error, $sformatf("COLUMNS read during a switch: 0x%02h after %0d wait states", value, waits));
    wait_mode(1'b0, "switch with access");

    step("queue overflow in DIR with a tester that ignores HOLD");
    switch_mode(1'b1, "overflow");
    ignore_hold = 1'b1;
    push_and_wait(make_segment(4'h1, 13'($urandom()), 13'd32, 120, 100));
    ignore_hold = 1'b0;
    wait_quiet();
    apb_read(site_address(0, SITE_STATUS), value);
    note(value[1] == 1'b1, $sformatf("site 0 STATUS 0x%02h shows QUEUE_OVERFLOW", value));
    apb_read(site_address(1, SITE_STATUS), value);
    note(value[1] == 1'b0, $sformatf("site 1 STATUS 0x%02h shows no QUEUE_OVERFLOW", value));
    clear("CLEAR after overflow");
    apb_read(site_address(0, SITE_STATUS), value);
    note(value[1] == 1'b0, $sformatf("CLEAR drops QUEUE_OVERFLOW (STATUS 0x%02h)", value));

    step("vectors sent during a CLEAR sweep wait in the queues until the sweep ends");
    sweep_burst(6, 1'b0, "DIR", value);
    sweep_busy = value[3];
    mismatches = 0;
    wait_quiet();
    for (int s = 0; s < SITES; s++)
      apb_expect(site_address(s, SITE_QUEUE_PEAK), 8'd6, "QUEUE_PEAK after six vectors during the sweep", mismatches);
    note(sweep_busy && mismatches == 0, "six vectors sent during the sweep: every QUEUE_PEAK reads 6, no pop before the sweep ends");
    check_status("vectors held through the sweep");

    step("twenty vectors on one word during a CLEAR sweep: the queue keeps the first sixteen");
    // only the first vector sets bit 0, so losing it shows in MR_COLS, where with no spare rows every column set
    // is must-repair
    for (int s = 0; s < SITES; s++) begin
      spares_kept[s] = 8'(model.site[s].read_register(SITE_SPARE_ROWS));
      site_write(s, SITE_SPARE_ROWS, 8'd0);
    end
    segment = make_segment(4'hF, 13'($urandom()), 13'd0, 20, 100);
    segment.data[0] = 16'h1111;
    for (int i = 1; i < 20; i++)
      segment.data[i] = 16'h2222;
    sweep_burst(20, 1'b0, "DIR overflow", value, segment);
    sweep_busy = value[3];
    wait_quiet();
    mismatches = 0;
    for (int s = 0; s < SITES; s++) begin
      apb_expect(site_address(s, SITE_MR_COLS), 8'(model.site[s].read_register(SITE_MR_COLS)),
                 "MR_COLS after twenty vectors on one word", mismatches);
      apb_expect(site_address(s, SITE_QUEUE_PEAK), 8'd16, "QUEUE_PEAK after twenty vectors during the sweep", mismatches);
      apb_read(site_address(s, SITE_STATUS), value);
      if (!value[1]) begin
        mismatches++;
        fail($sformatf("site %0d STATUS 0x%02h shows no QUEUE_OVERFLOW after twenty vectors during the sweep", s, value));
      end
    end
    note(sweep_busy && mismatches == 0, "twenty vectors during the sweep: the first sixteen kept, the rest dropped with QUEUE_OVERFLOW");
    for (int s = 0; s < SITES; s++)
      site_write(s, SITE_SPARE_ROWS, spares_kept[s]);
    clear("CLEAR after the overflow in the sweep");

    step("FIFO overflow in BUF, then a soft reset with an access that waits for it");
    switch_mode(1'b0, "overflow");
    sweep_burst(14, 1'b0, "BUF", value);
    sweep_busy = value[3];
    wait_quiet();
    apb_read(ADDR_CORE_STATUS, value);
    note(sweep_busy && value[1] == 1'b0,
         $sformatf("sixteen beats sent during the sweep fill the FIFO without FIFO_OVERFLOW (CORE_STATUS 0x%02h)", value));
    check_status("sixteen beats held in the FIFO through the sweep");
    // the seventeenth beat carries no vector, so the model holds whether it is dropped or not
    sweep_burst(15, 1'b1, "BUF", value);
    sweep_busy = value[3];
    wait_quiet();
    apb_read(ADDR_CORE_STATUS, value);
    note(sweep_busy && value[1] == 1'b1,
         $sformatf("a seventeenth beat sent during the sweep sets FIFO_OVERFLOW (CORE_STATUS 0x%02h)", value));
    ignore_hold = 1'b1;
    push_and_wait(make_segment(4'h1, 13'($urandom()), 13'd32, 500, 100));
    ignore_hold = 1'b0;
    wait_quiet();
    apb_read(ADDR_CORE_STATUS, value);
    note(value[1] == 1'b1, $sformatf("CORE_STATUS 0x%02h shows FIFO_OVERFLOW", value));
    switch_mode(1'b1, "soft reset");
    for (int s = 0; s < SITES; s++)
      random_spares(s, 30);
    soft_reset_request();
    apb_transfer(1'b0, ADDR_SOFT_RESET, 8'h00, value, error, waits, aborted);
    note(value[0] == 1'b1 && waits == 0, $sformatf("SOFT_RESET reads 0x%02h while active", value));
    begun = $realtime;
    apb_transfer(1'b0, site_address(0, SITE_SPARE_ROWS), 8'h00, value, error, waits, aborted);
    note(value == 8'h00 && !error && waits >= 20,
         $sformatf("access during the soft reset waits %0d PCLK cycles and reads the reset value 0x%02h", waits, value));
    for (int i = 0; i < 100; i++) begin
      apb_read(ADDR_SOFT_RESET, value);
      if (value[0] == 1'b0)
        break;
    end
    note(value[0] == 1'b0, "SOFT_RESET clears itself");
    wait_reset_done("soft reset");
    mismatches = 0;
    apb_expect(ADDR_MODE, 8'h03, "MODE after the soft reset", mismatches);
    apb_expect(ADDR_CORE_STATUS, 8'h00, "CORE_STATUS after the soft reset", mismatches);
    apb_expect(site_address(3, SITE_SPARE_COLS), 8'h00, "spares after the soft reset", mismatches);
    note(mismatches == 0, "soft reset keeps the mode and clears FIFO_OVERFLOW and the site registers");

    for (int s = 0; s < SITES; s++)
      random_spares(s, 30);
    push_and_wait(make_segment(4'hF, 13'($urandom()), random_step(), 400, 60));
    check_status("registers end");
  endtask

  // resets alone, together, at their minimum length and in every cycle of a transfer
  task automatic test_resets();
    bit [7:0] value;
    bit error;
    int waits;
    bit aborted;
    int mismatches;
    int failures;
    bit target;

    for (int s = 0; s < SITES; s++)
      random_spares(s, 30);
    switch_mode(1'b1, "resets");

    step("RST_N alone in mid-traffic; the PCLK side keeps the MODE request");
    traffic_begin();
    wait_ns($urandom_range(2000, 4000));
    pulse_rst_n(100.0);
    apb_transfer(1'b0, site_address(0, SITE_SPARE_ROWS), 8'h00, value, error, waits, aborted);
    note(value == 8'h00 && !error && !aborted, $sformatf("first access after RST_N reads the reset spare value after %0d waits", waits));
    wait_reset_done("RST_N");
    apb_transfer(1'b0, ADDR_MODE, 8'h00, value, error, waits, aborted);
    note(value[2:0] == 3'b001 && waits == 0, $sformatf("MODE 0x%02h after RST_N alone: request kept, BUF applied", value));
    wait_ns(3000.0);
    apb_read(ADDR_MODE, value);
    note(value[2:0] == 3'b001, $sformatf("MODE 0x%02h: no switch starts after RST_N", value));
    traffic_end();
    check_status("after RST_N alone");
    for (int s = 0; s < SITES; s++)
      random_spares(s, 30);

    step("PRESETn alone in DIR mid-traffic: no switch and no data lost");
    switch_mode(1'b1, "PRESETn");
    traffic_begin();
    wait_ns($urandom_range(1500, 3000) + 0.37);
    pulse_presetn(2.0 * apb_period);
    apb_transfer(1'b0, ADDR_MODE, 8'h00, value, error, waits, aborted);
    note(value[2:0] == 3'b010 && !error && !aborted && waits <= 3,
         $sformatf("MODE 0x%02h in the first access after PRESETn alone: request cleared, DIR kept", value));
    wait_ns(3000.0);
    apb_read(ADDR_MODE, value);
    note(value[2:0] == 3'b010, $sformatf("MODE 0x%02h: no switch starts after PRESETn", value));
    traffic_end();
    check_status("after PRESETn alone");
    readout("after RST_N and PRESETn alone");

    step("soft reset alone in mid-traffic, in DIR");
    traffic_begin();
    wait_ns($urandom_range(1500, 3000));
    soft_reset_request();
    apb_transfer(1'b0, site_address(1, SITE_SPARE_COLS), 8'h00, value, error, waits, aborted);
    note(value == 8'h00 && !error && waits >= 20, $sformatf("access during the soft reset completes after it (%0d waits)", waits));
    for (int i = 0; i < 100; i++) begin
      apb_read(ADDR_SOFT_RESET, value);
      if (value[0] == 1'b0)
        break;
    end
    apb_transfer(1'b0, site_address(2, SITE_SPARE_ROWS), 8'h00, value, error, waits, aborted);
    note(value == 8'h00 && !error && !aborted, $sformatf("first access after the soft reset ends reads 0x%02h", value));
    wait_reset_done("soft reset");
    apb_read(ADDR_MODE, value);
    note(value[2:0] == 3'b010, $sformatf("MODE 0x%02h after the soft reset in DIR", value));
    traffic_end();
    check_status("after the soft reset alone");

    step("PRESETn in each PCLK cycle of a core register read");
    failures = 0;
    for (int k = 0; k < 8; k++) begin
      fork
        apb_transfer(1'b0, site_address(k % 4, SITE_COLUMNS), 8'h00, value, error, waits, aborted);
        begin
          @(posedge PCLK);
          wait_ns(k * apb_period + 5.0 + $urandom_range(0, 30));
          pulse_presetn(2.0 * apb_period);
        end
      join
      mismatches = 0;
      apb_expect(site_address((k + 1) % 4, SITE_COLUMNS), 8'(COLUMNS), "after PRESETn in a transfer", mismatches);
      apb_expect(ADDR_MODE, 8'h02, "MODE after PRESETn in a transfer", mismatches);
      if (mismatches != 0 || (!aborted && value != COLUMNS))
        failures++;
    end
    note(failures == 0, "PRESETn in each cycle of a core register read: the next accesses are correct");

    step("RST_N in each core cycle of a core register read");
    failures = 0;
    for (int k = 0; k < 40; k++) begin
      fork
        apb_transfer(1'b0, site_address(k % 4, SITE_COLUMNS), 8'h00, value, error, waits, aborted);
        begin
          @(posedge PCLK);
          wait_ns(k * ref_period + 0.011 * $urandom_range(0, 300));
          pulse_rst_n(100.0);
        end
      join
      if (value != COLUMNS || error || aborted) begin
        failures++;
        fail($sformatf("RST_N %0d core cycles into a read: 0x%02h error %b aborted %b", k, value, error, aborted));
      end
      wait_reset_done("RST_N in a transfer");
    end
    mismatches = 0;
    apb_expect(ADDR_MODE, 8'h00, "MODE after RST_N in transfers", mismatches);
    note(failures == 0 && mismatches == 0, "RST_N in each cycle of a core register read: the read completes after the reset");

    step("RST_N in each stage of a mode switch, both ways");
    failures = 0;
    apb_write(ADDR_MODE, 8'h00);
    for (int k = 0; k < 24; k++) begin
      target = k[0];
      if (!target)
        switch_mode(1'b1, "before RST_N");
      traffic_begin();
      apb_write(ADDR_MODE, 8'(target));
      wait_ns(k * 3.0 * ref_period + 0.013 * $urandom_range(0, 300));
      pulse_rst_n(100.0);
      traffic_end();
      wait_reset_done("RST_N in a switch");
      apb_read(ADDR_MODE, value);
      if (value[2:0] != {2'b00, target}) begin
        failures++;
        fail($sformatf("RST_N %0d steps into a switch to %0d: MODE 0x%02h", k, target, value));
      end
      apb_write(ADDR_MODE, 8'h00);
    end
    note(failures == 0, "RST_N at each stage of a mode switch: BUF applied, request kept");
    check_status("after RST_N in switches");

    step("PRESETn and the soft reset in each stage of a mode switch: the switch finishes");
    failures = 0;
    reset_in_switch = 1'b1;
    for (int k = 0; k < 24; k++) begin
      target = !applied_dir;
      traffic_begin();
      apb_write(ADDR_MODE, 8'(target));
      wait_ns(k * 3.0 * ref_period + 0.017 * $urandom_range(0, 300));
      if (k % 3 == 2)
        soft_reset_request();
      else
        pulse_presetn(2.0 * apb_period);
      traffic_end();
      wait_reset_done("reset in a switch");
      for (int i = 0; i < 400; i++) begin
        apb_read(ADDR_MODE, value);
        if (!value[2])
          break;
      end
      if (value[1] != target || value[2]) begin
        string which;
        failures++;
        which = (k % 3 == 2) ? "soft reset" : "PRESETn";
        fail($sformatf("%s %0d steps into a switch to %0d: MODE 0x%02h", which, k, target, value));
      end
      applied_dir = target;
      if (k % 3 != 2 && value[0]) begin
        failures++;
        fail("the MODE request survived PRESETn");
      end
      apb_write(ADDR_MODE, 8'(target));
    end
    reset_in_switch = 1'b0;
    note(failures == 0, "PRESETn and soft reset at each stage of a mode switch: the switch finishes");
    check_status("after resets in switches");

    step("resets together at their minimum length");
    traffic_begin();
    wait_ns($urandom_range(1000, 2000));
    fork
      pulse_rst_n(100.0);
      begin
        wait_ns($urandom_range(0, 20));
        pulse_presetn(2.0 * apb_period);
      end
    join
    apb_transfer(1'b0, ADDR_MODE, 8'h00, value, error, waits, aborted);
    note(value == 8'h00 && !error, $sformatf("MODE 0x%02h after RST_N and PRESETn together", value));
    wait_reset_done("RST_N and PRESETn");
    switch_mode(1'b1, "resets together");
    soft_reset_request();
    wait_ns($urandom_range(100, 800));
    pulse_rst_n(100.0);
    wait_reset_done("soft reset and RST_N");
    mismatches = 0;
    apb_expect(ADDR_MODE, 8'h01, "MODE after soft reset and RST_N", mismatches);
    apb_expect(ADDR_SOFT_RESET, 8'h00, "SOFT_RESET after soft reset and RST_N", mismatches);
    note(mismatches == 0, "soft reset and RST_N together: BUF applied, request kept");
    soft_reset_request();
    wait_ns($urandom_range(80, 800));
    pulse_presetn(2.0 * apb_period);
    wait_reset_done("soft reset and PRESETn");
    mismatches = 0;
    apb_expect(ADDR_MODE, 8'h00, "MODE after soft reset and PRESETn", mismatches);
    apb_expect(ADDR_SOFT_RESET, 8'h00, "SOFT_RESET after soft reset and PRESETn", mismatches);
    apb_expect(site_address(1, SITE_COLUMNS), 8'(COLUMNS), "core access after soft reset and PRESETn", mismatches);
    note(mismatches == 0, "PRESETn during a soft reset: the core comes out of reset and the bus works");
    traffic_end();

    for (int s = 0; s < SITES; s++)
      random_spares(s, 30);
    push_and_wait(make_segment(4'hF, 13'($urandom()), random_step(), 600, 60));
    check_status("resets end");
    readout("resets end");
  endtask

  // mode switches under traffic, and a switch against the tester's worst reaction
  task automatic test_switch();
    int starts;
    bit [7:0] value;
    bit error;
    int waits;
    bit aborted;
    int switches;

    for (int s = 0; s < SITES; s++)
      random_spares(s, 40);
    traffic_begin();
    switches = 0;
    for (int i = 0; i < 10; i++) begin
      wait_ns($urandom_range(1000, 3000));
      if (i % 3 == 1) begin
        fork
          switch_mode(!applied_dir, "switch under traffic");
          begin
            wait_ns($urandom_range(50, 400));
            apb_transfer(1'b0, ADDR_HEADER_MASK, 8'h00, value, error, waits, aborted);
          end
        join
      end else begin
        switch_mode(!applied_dir, "switch under traffic");
      end
      switches++;
    end
    traffic_end();
    check_status("ten switches");
    note(switches == 10 && applied_dir == 1'b0, "ten switches under traffic");

    step("a burst that starts the cycle before the tester samples HOLD, with four beats after it");
    starts = early_starts;
    // in BUF HOLD reaches the RCLK sample 1.5 core cycles after it changes, so an FCLK step can miss the window: retry until four bursts hit it
    for (int pass = 0; pass < 24 && early_starts - starts < 4; pass++) begin
      burst_segment segment;
      segment = make_segment(4'hF, 13'($urandom()), random_step(), 24, 80);
      worst_reaction = 1'b1;
      start_on_hold = 1'b1;
      segments.push_back(segment);
      switch_mode(!applied_dir, "worst reaction");
      worst_reaction = 1'b0;
      start_on_hold = 1'b0;
      wait_tester_idle();
    end
    note(early_starts - starts == 4, $sformatf("%0d of 4 switch bursts started before the tester sampled HOLD", early_starts - starts));
    check_status("worst reaction");
    readout("mode switches");

    $display("FIGURE rclk_min_pulse_ps %0d", int'(1000.0 * ((rclk_high_min < rclk_low_min) ? rclk_high_min : rclk_low_min)));
    // with delays the rise and fall delays of the RCLK path differ
    note(rclk_high_min >= ref_period - (pin_delays ? pin_tolerance : 0.01)
         && rclk_low_min >= ref_period - (pin_delays ? pin_tolerance : 0.01),
         $sformatf("narrowest RCLK pulses %0.3f ns high and %0.3f ns low", rclk_high_min, rclk_low_min));
  endtask

  // random traffic, maps, spares and operations
  task automatic test_random();
    int readouts;
    readouts = 0;
    for (int s = 0; s < SITES; s++) begin
      random_spares(s, 60);
      if ($urandom_range(0, 1))
        random_map(s);
    end
    if ($urandom_range(0, 1))
      switch_mode(1'b1, "random");

    for (int action = 0; action < 28; action++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 45) begin
        segments.push_back(random_segment());
        if ($urandom_range(0, 1))
          segments.push_back(random_segment());
        wait_ns($urandom_range(200, 2000));
      end else if (pick < 55) begin
        wait_quiet();
        random_map($urandom_range(0, 3));
      end else if (pick < 65) begin
        wait_quiet();
        random_spares($urandom_range(0, 3), 60);
      end else if (pick < 72) begin
        clear("random CLEAR");
      end else if (pick < 76 && readouts == 0) begin
        readout("random mid-traffic");
        readouts++;
      end else if (pick < 86) begin
        switch_mode(!applied_dir, "random");
      end else if (pick < 92) begin
        check_status("random");
      end else begin
        wait_ns($urandom_range(500, 3000));
      end
    end
    check_status("random end");
    readout("random end");
  endtask

  // APB under TEST_MODE, where SCAN_CLK clocks the bridge: inputs move a quarter cycle after a rising edge and
  // PREADY is taken at the falling edge
  task automatic scan_apb(input bit write, input bit [7:0] address, input bit [7:0] wdata, output bit [7:0] rdata,
                          output bit ready, output int waits);
    @(posedge SCAN_CLK);
    #(scan_period / 4.0);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address;
    PWDATA = wdata;
    @(posedge SCAN_CLK);
    #(scan_period / 4.0);
    PENABLE = 1'b1;
    for (waits = 0; waits < 100; waits++) begin
      @(negedge SCAN_CLK);
      if (PREADY === 1'b1)
        break;
    end
    ready = (PREADY === 1'b1);
    rdata = PRDATA;
    @(posedge SCAN_CLK);
    #(scan_period / 4.0);
    PSEL = 1'b0;
    PENABLE = 1'b0;
    PWRITE = 1'b0;
  endtask

  task automatic scan_write(bit [7:0] address, bit [7:0] data);
    bit [7:0] rdata;
    bit ready;
    int waits;
    scan_apb(1'b1, address, data, rdata, ready, waits);
    if (!ready || PSLVERR !== 1'b0)
      fail($sformatf("write of 0x%02h to 0x%02h under TEST_MODE: ready %b", data, address, ready));
  endtask

  task automatic scan_expect(bit [7:0] address, bit [7:0] expected, string label, inout int mismatches);
    bit [7:0] value;
    bit ready;
    int waits;
    scan_apb(1'b0, address, 8'h00, value, ready, waits);
    if (!ready || value !== expected) begin
      mismatches++;
      fail($sformatf("%s: 0x%02h reads 0x%02h under TEST_MODE, expected 0x%02h", label, address, value, expected));
    end
  endtask

  // one burst on the FAIL pins, a beat each SCAN_CLK cycle, changed at the falling edges
  task automatic scan_burst(bit [12:0] start, bit [3:0] mask, bit [12:0] stride, bit [15:0] data [$]);
    @(negedge SCAN_CLK);
    FAIL_V = 1'b0;
    @(negedge SCAN_CLK);
    FAIL_V = 1'b1;
    FAIL_D = {3'b000, start};
    @(negedge SCAN_CLK);
    FAIL_D = {mask, stride[11:0]};
    foreach (data[i]) begin
      @(negedge SCAN_CLK);
      FAIL_D = data[i];
    end
    @(negedge SCAN_CLK);
    FAIL_V = 1'b0;
    FAIL_D = 16'h0000;
  endtask

  task automatic scan_wait_hold_low(string label);
    for (int i = 0; i < 600 && HOLD !== 1'b0; i++)
      @(negedge SCAN_CLK);
    if (HOLD !== 1'b0)
      fail($sformatf("%s: HOLD still high under TEST_MODE", label));
  endtask

  // capture under TEST_MODE, with SCAN_CLK on every clock root and the resets around their synchronizers
  // TEST_MODE is static, so it moves only with the resets asserted and CLK_REF and SCAN_CLK low
  task automatic test_scan();
    int edges;
    int waits;
    int mismatches;
    bit [7:0] value;
    bit ready;
    bit [15:0] pattern [$];
    byte unsigned first_bytes [$];
    bit [7:0] expected_byte;
    bit [3:0] scan_nibbles [8] = '{4'h1, 4'h4, 4'h7, 4'hA, 4'hD, 4'h3, 4'h6, 4'h9};

    push_and_wait(make_segment(4'hF, 13'($urandom()), random_step(), 200, 60));
    clear("before TEST_MODE");
    check_status("before TEST_MODE");

    step("TEST_MODE with the resets asserted");
    outputs_live = 1'b0;
    RST_N = 1'b0;
    PRESETn = 1'b0;
    wait_ns(100.0);
    @(negedge CLK_REF);
    TEST_MODE = 1'b1;
    manual_fail = 1'b1;
    FAIL_V = 1'b0;
    scan_clock_run = 1'b1;
    edges = rclk_edges;
    repeat (8)
      @(negedge SCAN_CLK);
    PRESETn = 1'b1;
    repeat (2)
      @(negedge SCAN_CLK);

    step("an ID read clocked by SCAN_CLK");
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = 1'b0;
    PADDR = ADDR_ID;
    @(negedge SCAN_CLK);
    PENABLE = 1'b1;
    for (waits = 0; waits < 8 && PREADY !== 1'b1; waits++)
      @(negedge SCAN_CLK);
    ready = (PREADY === 1'b1);
    value = PRDATA;
    @(posedge SCAN_CLK);
    #(scan_period / 4.0);
    PSEL = 1'b0;
    PENABLE = 1'b0;
    note(ready && value == 8'hFB, $sformatf("ID reads 0x%02h after %0d wait states under TEST_MODE", value, waits));

    step("RST_N released under TEST_MODE: the sweep runs on SCAN_CLK");
    @(negedge SCAN_CLK);
    RST_N = 1'b1;
    scan_wait_hold_low("sweep");
    note(HOLD === 1'b0 && rclk_edges - edges > 100,
         $sformatf("HOLD falls after the sweep under TEST_MODE, RCLK made %0d edges", rclk_edges - edges));

    // RST_N pulsed while SCAN_CLK stands still must clear every register with no clock edge. Each round sets
    // bits in row 0 of site 0, which with no spares makes it unrepairable, moves the registers off their reset
    // values and starts a readout, then pulses RST_N in mid-readout with SCAN_CLK stopped, one cycle later in
    // each round. A register that only a clock edge in reset reloads shows in the read-back or in the first
    // bytes of the next readout.
    pattern.delete();
    foreach (scan_nibbles[i])
      pattern.push_back({12'h000, scan_nibbles[i]});
    for (int round = 0; round < 3; round++) begin
      step($sformatf("TEST_MODE round %0d: a readout under SCAN_CLK", round));
      scan_burst(13'd0, 4'h1, 13'd1, pattern);
      for (int i = 0; i < 40 && ABORT !== 1'b1; i++)
        @(negedge SCAN_CLK);
      note(ABORT === 1'b1, $sformatf("round %0d: ABORT rises under TEST_MODE after fails in a site with no spares", round));
      if (round < 2) begin
        for (int s = 0; s < SITES; s++) begin
          scan_write(site_address(s, SITE_SPARE_ROWS), 8'(8'h21 + s));
          scan_write(site_address(s, SITE_SPARE_COLS), 8'(8'h35 + s));
          scan_write(site_address(s, 5'(4 * s + round)), 8'(4'hC - s));
          scan_write(site_address(s, SITE_XOR_LO), 8'(8'h5A ^ s));
          scan_write(site_address(s, SITE_XOR_HI), 8'(8'h13 ^ s));
        end
      end
      scan_write(ADDR_CMD, CMD_READOUT);
      first_bytes.delete();
      for (int i = 0; i < 400 && first_bytes.size() < 8; i++) begin
        @(posedge RCLK);
        if (RD_V === 1'b1)
          first_bytes.push_back(RD_D);
      end
      mismatches = 0;
      for (int b = 0; b < 8; b++) begin
        expected_byte = (b < 4) ? {pattern[2 * b + 1][3:0], pattern[2 * b][3:0]} : 8'h00;
        if (b >= first_bytes.size() || first_bytes[b] != expected_byte) begin
          mismatches++;
          fail($sformatf("round %0d: readout byte %0d under TEST_MODE is 0x%02h, expected 0x%02h", round, b,
                         (b < first_bytes.size()) ? first_bytes[b] : 8'hxx, expected_byte));
        end
      end
      note(mismatches == 0, $sformatf("round %0d: the first 8 readout bytes under TEST_MODE hold the fails of row 0", round));
      if (round == 2)
        break;

      step($sformatf("TEST_MODE round %0d: RST_N pulsed in mid-readout with SCAN_CLK stopped", round));
      repeat (4 + round)
        @(negedge SCAN_CLK);
      scan_clock_run = 1'b0;
      #(scan_period / 4.0);
      note(RD_V === 1'b1 && ABORT === 1'b1 && HOLD === 1'b1,
           $sformatf("round %0d: RD_V %b ABORT %b HOLD %b with SCAN_CLK stopped in mid-readout", round, RD_V, ABORT, HOLD));
      RST_N = 1'b0;
      wait_ns(100.0);
      note(HOLD === 1'b1 && RD_V === 1'b0 && ABORT === 1'b0,
           $sformatf("round %0d: RST_N with SCAN_CLK stopped: HOLD %b RD_V %b ABORT %b", round, HOLD, RD_V, ABORT));
      RST_N = 1'b1;
      wait_ns(scan_period / 2.0);
      scan_clock_run = 1'b1;
      scan_wait_hold_low("sweep after RST_N with SCAN_CLK stopped");

      // every site register after the first pulse, the written ones after the second
      mismatches = 0;
      for (int s = 0; s < SITES; s++)
        for (int o = 0; o <= SITE_COLUMNS; o++)
          if (round == 0 || o == 4 * s + round || (o >= SITE_XOR_LO && o <= SITE_STATUS))
            scan_expect(site_address(s, 5'(o)), 8'((o < 13) ? o : ((o == SITE_COLUMNS) ? COLUMNS : 0)),
                        "site register after RST_N with SCAN_CLK stopped", mismatches);
      scan_expect(ADDR_CORE_STATUS, 8'h00, "CORE_STATUS after RST_N with SCAN_CLK stopped", mismatches);
      scan_expect(ADDR_HEADER_MASK, 8'h00, "HEADER_MASK after RST_N with SCAN_CLK stopped", mismatches);
      note(mismatches == 0 && ABORT === 1'b0 && RD_V === 1'b0,
           $sformatf("round %0d: every register at its reset value after RST_N with SCAN_CLK stopped", round));
    end

    step("back to functional operation");
    RST_N = 1'b0;
    PRESETn = 1'b0;
    core_reset_begin(1'b0);
    pulse_excused_until = 1.0e12;
    scan_clock_run = 1'b0;
    wait_ns(100.0);
    @(negedge CLK_REF);
    TEST_MODE = 1'b0;
    manual_fail = 1'b0;
    wait_ns(100.0);
    PRESETn = 1'b1;
    wait_ns(20.0);
    release_phase();
    RST_N = 1'b1;
    applied_dir = 1'b0;
    reset_release = $realtime;
    pulse_excused_until = $realtime + 100.0;
    wait_reset_done("after TEST_MODE");
    push_and_wait(make_segment(4'hF, 13'($urandom()), random_step(), 200, 60));
    check_status("after TEST_MODE");
  endtask

  // wait states of every transfer at the pins, by register group and by what runs when its setup phase is sampled
  localparam int GROUPS = 5;
  localparam int GROUP_PCLK = 0;
  localparam int GROUP_MODE = 1;
  localparam int GROUP_CMD = 2;
  localparam int GROUP_STATUS = 3;
  localparam int GROUP_SITE = 4;

  localparam int SITUATIONS = 9;
  localparam int AT_REST = 0;
  localparam int IN_SWITCH_TO_DIR = 1;
  localparam int IN_SWITCH_TO_BUF = 2;
  localparam int IN_CLEAR = 3;
  localparam int IN_READOUT = 4;
  localparam int IN_SOFT_RESET = 5;
  localparam int AFTER_RST_N = 6;
  localparam int AFTER_PRESETN = 7;
  localparam int AFTER_SOFT_RESET = 8;

  string group_names [GROUPS] = '{"ID, SOFT_RESET and MODE reads", "MODE write", "CMD", "CORE_STATUS and HEADER_MASK",
                                  "site registers"};
  string situation_names [SITUATIONS] = '{"at rest", "in a switch to DIR", "in a switch to BUF", "in a CLEAR",
                                          "in a readout", "in the soft reset", "first after RST_N",
                                          "first after PRESETn", "first after the soft reset"};

  bit wait_watch = 1'b0;
  int situation = AT_REST;
  int wait_count [2][SITUATIONS][GROUPS];
  int wait_worst [2][SITUATIONS][GROUPS];
  int wait_over [2][SITUATIONS];

  function automatic int access_group(bit write, bit [7:0] address);
    if (address[7])
      return GROUP_SITE;
    if (address == ADDR_CMD)
      return GROUP_CMD;
    if (address == ADDR_CORE_STATUS || address == ADDR_HEADER_MASK)
      return GROUP_STATUS;
    if (address == ADDR_MODE && write)
      return GROUP_MODE;
    return GROUP_PCLK;
  endfunction

  // wait-state bounds by situation and register group
  function automatic int wait_bound(int where, int group, bit dir);
    int core;
    core = dir ? 5 : 4;
    case (where)
      IN_SWITCH_TO_DIR: core = 8;
      IN_SWITCH_TO_BUF: core = 7;
      IN_SOFT_RESET:    core = dir ? 38 : 37;
      AFTER_RST_N:      core = 6;
      AFTER_PRESETN:    core = dir ? 8 : 7;
      AFTER_SOFT_RESET: core = dir ? 6 : 5;
      default: ;
    endcase
    if (group == GROUP_PCLK)
      return (where == AFTER_PRESETN) ? 2 : 0;
    if (group == GROUP_MODE)
      return (where == AFTER_PRESETN) ? 7 : 4;
    return core;
  endfunction

  bit watch_open = 1'b0;
  int watch_waits = 0;
  int watch_where = AT_REST;
  bit watch_dir = 1'b0;
  int watch_falls = 0;
  int last_waits = 0;

  always @(posedge PCLK) begin : wait_monitor
    int group;
    int bound;
    if (!wait_watch || TEST_MODE) begin
      watch_open = 1'b0;
    end else if (!watch_open && PSEL === 1'b1 && PENABLE === 1'b0) begin
      watch_open = 1'b1;
      watch_waits = 0;
      watch_where = situation;
      watch_dir = applied_dir;
      watch_falls = presetn_falls;
    end else if (watch_open && PSEL === 1'b1 && PENABLE === 1'b1) begin
      if (presetn_falls != watch_falls) begin
        watch_open = 1'b0;
      end else if (apb_ready_seen === 1'b1) begin
        group = access_group(PWRITE, PADDR);
        bound = wait_bound(watch_where, group, watch_dir);
        wait_count[watch_dir][watch_where][group]++;
        if (watch_waits > wait_worst[watch_dir][watch_where][group])
          wait_worst[watch_dir][watch_where][group] = watch_waits;
        if (watch_waits > bound) begin
          wait_over[watch_dir][watch_where]++;
          fail($sformatf("%s of 0x%02h %s in %s: %0d wait states, bound %0d", PWRITE ? "write" : "read", PADDR,
                         situation_names[watch_where], watch_dir ? "DIR" : "BUF", watch_waits, bound));
        end
        last_waits = watch_waits;
        watch_open = 1'b0;
      end else begin
        watch_waits++;
      end
    end
  end

  function automatic void report_waits(int where, bit dir, int groups_expected);
    string line;
    int seen;
    seen = 0;
    line = "";
    for (int g = 0; g < GROUPS; g++) begin
      if (wait_count[dir][where][g] > 0)
        seen++;
      line = {line, $sformatf(" %0d/%0d", wait_worst[dir][where][g], wait_bound(where, g, dir))};
    end
    note(wait_over[dir][where] == 0 && seen >= groups_expected,
         $sformatf("wait states %s, %s: worst against bound by group%s, %0d groups met", situation_names[where],
                   dir ? "DIR" : "BUF", line, seen));
  endfunction

  // one access to every register group, none of which changes anything
  task automatic probe_groups(int site);
    bit [7:0] value;
    apb_read(ADDR_ID, value);
    apb_read(ADDR_MODE, value);
    apb_write(ADDR_MODE, {7'b0, value[0]});
    apb_write(ADDR_CMD, 8'h00);
    apb_read(ADDR_CORE_STATUS, value);
    apb_read(ADDR_HEADER_MASK, value);
    apb_read(site_address(site, SITE_COLUMNS), value);
    site_write(site, SITE_SPARE_COLS, 8'(model.site[site].read_register(SITE_SPARE_COLS)));
  endtask

  // a transfer driven here, with its setup phase in the current PCLK cycle, which the caller starts 2 to 16 ns after a
  // rising PCLK edge
  task automatic direct_transfer(input bit write, input bit [7:0] address, input bit [7:0] wdata, output bit [7:0] rdata,
                                 output int waits);
    apb_busy = 1'b1;
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address;
    PWDATA = wdata;
    @(posedge PCLK);
    #(apb_skew());
    PENABLE = 1'b1;
    for (waits = 0; waits <= APB_TIMEOUT; waits++) begin
      @(posedge PCLK);
      if (apb_ready_seen === 1'b1)
        break;
    end
    if (waits > APB_TIMEOUT)
      fail($sformatf("direct access to 0x%02h never completed", address));
    rdata = apb_rdata_seen;
    apb_end_time = $realtime;
    #(apb_skew());
    PSEL = 1'b0;
    PENABLE = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic at_pclk(realtime offset);
    @(posedge PCLK);
    #(offset);
  endtask

  // output changes at the launch edge, a rising edge of the core's root clock with RCLK high
  bit window_watch = 1'b0;
  realtime fclk_rise_time = -1.0;
  int window_changes [2][4];
  int window_misses = 0;
  int abort_falls = 0;
  string output_names [4] = '{"RD_D", "RD_V", "HOLD", "ABORT"};

  always @(posedge FCLK)
    fclk_rise_time = $realtime;

  function automatic void window_note(int which);
    realtime root;
    if (!window_watch || RST_N !== 1'b1)
      return;
    root = applied_dir ? fclk_rise_time : ref_rise_time;
    if ($realtime == root && RCLK === 1'b1) begin
      window_changes[applied_dir][which]++;
    end else begin
      window_misses++;
      fail($sformatf("%s changed %0.3f ns after the root clock rose, RCLK %b, in %s", output_names[which],
                     $realtime - root, RCLK, applied_dir ? "DIR" : "BUF"));
    end
  endfunction

  always @(RD_D)
    window_note(0);

  always @(RD_V)
    window_note(1);

  always @(HOLD)
    window_note(2);

  always @(ABORT) begin
    window_note(3);
    if (window_watch && ABORT === 1'b0)
      abort_falls++;
  end

  // RCLK rises counted in rising edges of the core's root clock from a marked time
  bit count_watch = 1'b0;
  bit count_on_fast = 1'b0;
  int count_edges = 0;
  int count_rises [$];
  int count_misplaced = 0;
  int count_hold_fall = -1;

  always @(posedge CLK_REF)
    if (count_watch && !count_on_fast)
      count_edges++;

  always @(posedge FCLK)
    if (count_watch && count_on_fast)
      count_edges++;

  always @(posedge RCLK) begin
    if (count_watch) begin
      if (count_rises.size() < 2000)
        count_rises.push_back(count_edges);
      if ($realtime != (count_on_fast ? fclk_fall_time : ref_fall_time))
        count_misplaced++;
    end
  end

  always @(negedge HOLD)
    if (count_watch && count_hold_fall < 0)
      count_hold_fall = count_edges;

  task automatic count_begin(bit on_fast);
    count_rises.delete();
    count_misplaced = 0;
    count_hold_fall = -1;
    count_edges = 0;
    count_on_fast = on_fast;
    count_watch = 1'b1;
  endtask

  // RCLK edges with the falling root edges they land on
  bit edge_log_on = 1'b0;
  realtime edge_log_time [$];
  bit edge_log_level [$];
  bit edge_log_ref [$];
  bit edge_log_fast [$];

  always @(RCLK) begin
    if (edge_log_on && edge_log_time.size() < 4000) begin
      edge_log_time.push_back($realtime);
      edge_log_level.push_back(RCLK);
      edge_log_ref.push_back($realtime == ref_fall_time);
      edge_log_fast.push_back($realtime == fclk_fall_time);
    end
  end

  task automatic edge_log_begin();
    edge_log_time.delete();
    edge_log_level.delete();
    edge_log_ref.delete();
    edge_log_fast.delete();
    edge_log_on = 1'b1;
  endtask

  int switch_levels [2] = '{0, 0};

  // the divider runs on across the pause: every level is one period of its clock, the pause level ends on a falling
  // edge of the new root, and the next level is one new period
  function automatic void check_switch_phase(bit to_dir, inout int failures);
    int longest;
    int size;
    int off_period;
    realtime widest;
    realtime width;
    realtime old_period;
    realtime new_period;
    bit on_new_root;
    size = edge_log_time.size();
    widest = 0.0;
    longest = -1;
    off_period = 0;
    old_period = to_dir ? ref_period : fast_period;
    new_period = to_dir ? fast_period : ref_period;
    for (int i = 1; i < size; i++) begin
      width = edge_log_time[i] - edge_log_time[i - 1];
      if (width > widest) begin
        widest = width;
        longest = i;
      end
    end
    if (longest < 2 || longest + 2 > size) begin
      failures++;
      fail($sformatf("switch to %s: no pause between full RCLK levels in the log of %0d edges", to_dir ? "DIR" : "BUF", size));
      return;
    end
    for (int i = 1; i < size; i++)
      if (i != longest && magnitude(edge_log_time[i] - edge_log_time[i - 1] - (i < longest ? old_period : new_period)) > 0.005)
        off_period++;
    on_new_root = to_dir ? edge_log_fast[longest] : edge_log_ref[longest];
    if (!on_new_root || off_period != 0) begin
      failures++;
      fail($sformatf("switch to %s: RCLK stood %b for %0.3f ns, resumed %s a falling %s edge, %0d levels off their period",
                     to_dir ? "DIR" : "BUF", edge_log_level[longest - 1], widest, on_new_root ? "on" : "off",
                     to_dir ? "FCLK" : "CLK_REF", off_period));
    end
    switch_levels[edge_log_level[longest - 1]]++;
  endfunction

  // RST_N and PRESETn pulse widths
  realtime rst_fall_time = 0.0;
  realtime presetn_fall_time = 0.0;
  bit pulse_watch = 1'b0;
  realtime rst_widths [$];
  realtime presetn_widths [$];

  always @(negedge RST_N)
    rst_fall_time = $realtime;

  always @(posedge RST_N)
    if (pulse_watch)
      rst_widths.push_back($realtime - rst_fall_time);

  always @(negedge PRESETn)
    presetn_fall_time = $realtime;

  always @(posedge PRESETn)
    if (pulse_watch)
      presetn_widths.push_back($realtime - presetn_fall_time);

  task automatic wait_hold_low(int ticks, string label);
    bit ok;
    wait_hold_sampled(1'b0, ticks, label, ok);
  endtask

  // MODE reads the request, applied mode and busy given
  task automatic wait_mode_value(bit [2:0] wanted, int reads, string label, output bit [7:0] value);
    for (int i = 0; i < reads; i++) begin
      apb_read(ADDR_MODE, value);
      if (value[2:0] == wanted)
        return;
    end
    fail($sformatf("%s: MODE reads 0x%02h, expected 0x%02h", label, value, wanted));
  endtask

  // the last RCLK edge before the first level longer than 15 ns, from the edge log or the level in progress
  task automatic first_pause_start(output realtime start);
    int last;
    start = -1.0;
    for (int i = 0; i < 4000 && start < 0.0; i++) begin
      for (int j = 1; j < edge_log_time.size() && start < 0.0; j++)
        if (edge_log_time[j] - edge_log_time[j - 1] > 15.0)
          start = edge_log_time[j - 1];
      last = edge_log_time.size() - 1;
      if (start < 0.0 && last >= 0 && $realtime - edge_log_time[last] > 15.0)
        start = edge_log_time[last];
      if (start < 0.0)
        @(posedge CLK_REF);
    end
    if (start < 0.0)
      fail("no switch pause seen");
  endtask

  // a same-bank run on site 0, which leaves QUEUE_PEAK above 1
  task automatic fill_site0();
    push_and_wait(make_segment(4'h1, {8'($urandom_range(0, 200)), 5'($urandom_range(0, 31))}, 13'd32, 24, 100));
    wait_quiet();
  endtask

  task automatic test_meeting();
    bit [7:0] value;
    bit [7:0] peak;
    bit error;
    bit aborted;
    int waits;
    int strays;
    int failures;
    int cleared;
    int dropped;
    int mismatches;
    int first;
    int rows_new;
    int boundary;
    bit target;
    realtime begun;
    realtime posted;
    realtime soft_start;
    byte unsigned expected [$];
    burst_segment segment;

    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd255);
      site_write(s, SITE_SPARE_COLS, 8'd255);
    end
    push_and_wait(make_segment(4'hF, 13'($urandom()), 13'd9, 200, 60));
    wait_quiet();
    wait_watch = 1'b1;
    pulse_watch = 1'b1;

    step("wait states at rest in BUF");
    situation = AT_REST;
    probe_groups(0);
    probe_groups(1);
    report_waits(AT_REST, 1'b0, GROUPS);

    step("a readout while ABORT is high, with MODE written during it");
    window_watch = 1'b1;
    site_write(0, SITE_SPARE_ROWS, 8'd0);
    site_write(0, SITE_SPARE_COLS, 8'd0);
    fill_site0();
    apb_read(site_address(0, SITE_QUEUE_PEAK), peak);
    note(ABORT === 1'b1 && model.any_unrepairable(), "ABORT is high before the readout");
    abort_falls = 0;
    hold_falls.delete();
    rd_bytes.delete();
    collecting = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    situation = IN_READOUT;
    probe_groups(2);
    probe_groups(3);
    apb_read(ADDR_CORE_STATUS, value);
    note(value == 8'h0D, $sformatf("CORE_STATUS 0x%02h in a readout with ABORT high: BUSY, ABORT and HOLD", value));
    apb_write(ADDR_CMD, CMD_CLEAR);
    apb_write(ADDR_MODE, 8'h01);
    situation = AT_REST;
    for (int i = 0; i < 100000 && rd_bytes.size() < 4 * SITE_BYTES; i++)
      @(rclk_tick);
    repeat (3)
      @(rclk_tick);
    window_watch = 1'b0;
    collecting = 1'b0;
    wait_mode_value(3'b011, 400, "switch after the readout", value);
    applied_dir = 1'b1;
    wait_hold_low(2000, "switch after the readout");
    compare_readout("with ABORT high and MODE written during it");
    note(abort_falls == 0 && ABORT === 1'b1, $sformatf("ABORT stays high through the readout (%0d falls)", abort_falls));
    note(hold_falls.size() == 1 && value[2:0] == 3'b011,
         $sformatf("MODE written during a readout: the switch follows the readout, HOLD fell %0d times", hold_falls.size()));
    apb_read(site_address(0, SITE_QUEUE_PEAK), value);
    note(peak > 1 && value == peak, $sformatf("CLEAR written during a readout is ignored: QUEUE_PEAK %0d before, %0d after", peak, value));
    report_waits(IN_READOUT, 1'b0, GROUPS);

    step("wait states at rest in DIR");
    probe_groups(2);
    probe_groups(3);
    report_waits(AT_REST, 1'b1, GROUPS);

    step("a CLEAR in DIR, then ABORT rises again and a readout is cut short by the soft reset");
    window_watch = 1'b1;
    apb_write(ADDR_CMD, CMD_CLEAR);
    situation = IN_CLEAR;
    probe_groups(1);
    situation = AT_REST;
    wait_hold_low(3000, "CLEAR in DIR");
    model.clear();
    // fails in row 1, so that the first bytes of the readout below are not all zero
    push_and_wait(make_segment(4'h1, {8'd1, 5'($urandom())}, 13'd1, 12, 100));
    wait_quiet();
    report_waits(IN_CLEAR, 1'b1, GROUPS);
    rd_bytes.delete();
    collecting = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    situation = IN_READOUT;
    probe_groups(0);
    situation = AT_REST;
    for (int i = 0; i < 100000 && rd_bytes.size() < 600; i++)
      @(rclk_tick);
    window_watch = 1'b0;
    report_waits(IN_READOUT, 1'b1, GROUPS);

    step("soft reset in mid-readout in DIR: a site write waits for it and sticks");
    @(posedge RCLK);
    model.stream(expected);
    mismatches = 0;
    for (int i = 0; i < rd_bytes.size(); i++)
      if (rd_bytes[i] != expected[i])
        mismatches++;
    first = rd_bytes.size();
    strays = stray_bytes;
    count_begin(1'b1);
    soft_reset_request();
    soft_start = apb_end_time;
    situation = IN_SOFT_RESET;
    model.site[2].write_register(SITE_SPARE_ROWS, 8'h37);
    apb_transfer(1'b1, site_address(2, SITE_SPARE_ROWS), 8'h37, value, error, waits, aborted);
    note(waits == 37 && apb_end_time - soft_start == 40.0 * apb_period,
         $sformatf("the first core access after the SOFT_RESET write in DIR waits %0d, done %0.0f ns after it (37, 1600 ns)",
                   waits, apb_end_time - soft_start));
    situation = AT_REST;
    wait_reset_done("soft reset in a readout");
    count_watch = 1'b0;
    note(stray_bytes == strays && mismatches == 0 && first >= 600 && RD_V === 1'b0,
         $sformatf("soft reset in a readout in DIR: the first %0d bytes match the model, none comes after it", first));
    collecting = 1'b0;
    rd_bytes.delete();
    apb_read(site_address(2, SITE_SPARE_ROWS), value);
    note(value == 8'h37, $sformatf("a site write during the soft reset lands after it: SPARE_ROWS 0x%02h", value));
    begin
      int odd;
      odd = 0;
      if (count_rises.size() > 0 && count_rises[0] > 2)
        odd++;
      for (int i = 1; i < count_rises.size(); i++)
        if (count_rises[i] != count_rises[i - 1] + 2)
          odd++;
      note(count_rises.size() > 100 && odd == 0 && count_misplaced == 0,
           $sformatf("RCLK through the soft reset in DIR: %0d rises, every one 2 FCLK edges after the last, %0d off", count_rises.size(),
                     odd + count_misplaced));
    end
    note(window_changes[1][0] > 0 && window_changes[1][1] > 0 && window_changes[1][2] > 0 && window_changes[1][3] > 0
         && window_changes[0][0] > 0 && window_changes[0][1] > 0 && window_changes[0][2] > 0 && window_changes[0][3] > 0
         && window_misses == 0,
         $sformatf("RD_D, RD_V, HOLD and ABORT change only at a launch edge: BUF %0d %0d %0d %0d, DIR %0d %0d %0d %0d, %0d off",
                   window_changes[0][0], window_changes[0][1], window_changes[0][2], window_changes[0][3], window_changes[1][0],
                   window_changes[1][1], window_changes[1][2], window_changes[1][3], window_misses));

    step("the soft reset written again while it runs, and every group during it, in DIR");
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd255);
      site_write(s, SITE_SPARE_COLS, 8'd255);
    end
    soft_reset_request();
    soft_start = apb_end_time;
    situation = IN_SOFT_RESET;
    apb_write(ADDR_SOFT_RESET, 8'h01);
    apb_read(ADDR_ID, value);
    apb_read(ADDR_MODE, value);
    apb_write(ADDR_MODE, 8'h01);
    wait_ns(soft_start + 32.0 * apb_period + 5.0 - $realtime);
    situation = AFTER_SOFT_RESET;
    direct_transfer(1'b0, ADDR_CORE_STATUS, 8'h00, value, waits);
    note(waits == 6 && value == 8'h09,
         $sformatf("first access after a soft reset written twice ends 32 PCLK cycles after the first write, DIR: CORE_STATUS 0x%02h after %0d wait states (0x09, 6)",
                   value, waits));
    apb_read(ADDR_ID, value);
    apb_write(ADDR_MODE, 8'h01);
    site_write(1, SITE_SPARE_COLS, 8'd255);
    apb_write(ADDR_CMD, 8'h00);
    situation = IN_SOFT_RESET;
    soft_reset_request();
    apb_read(ADDR_HEADER_MASK, value);
    site_write(3, SITE_SPARE_ROWS, 8'd255);
    apb_write(ADDR_CMD, 8'h00);
    situation = AT_REST;
    wait_reset_done("soft reset written twice");
    report_waits(IN_SOFT_RESET, 1'b1, GROUPS);
    report_waits(AFTER_SOFT_RESET, 1'b1, GROUPS);
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd255);
      site_write(s, SITE_SPARE_COLS, 8'd255);
    end

    step("core accesses across the pause of each mode switch");
    failures = 0;
    for (int k = 0; k < 8; k++) begin
      target = !applied_dir;
      edge_log_begin();
      apb_write(ADDR_MODE, 8'(target));
      situation = target ? IN_SWITCH_TO_DIR : IN_SWITCH_TO_BUF;
      wait_ns(k * 37.0);
      for (int i = 0; i < 200; i++) begin
        case ((i + k) % 6)
          0: apb_read(site_address(i % 4, SITE_COLUMNS), value);
          1: apb_read(ADDR_CORE_STATUS, value);
          2: apb_write(ADDR_CMD, 8'h00);
          3: apb_write(ADDR_MODE, 8'(target));
          4: apb_read(ADDR_HEADER_MASK, value);
          default: apb_read(ADDR_ID, value);
        endcase
        if (i % 6 == 5) begin
          apb_read(ADDR_MODE, value);
          if (value[2:0] == {1'b0, target, target})
            break;
        end
      end
      situation = AT_REST;
      applied_dir = target;
      wait_hold_low(200, "switch with accesses");
      repeat (4)
        @(rclk_tick);
      edge_log_on = 1'b0;
      check_switch_phase(target, failures);
    end
    note(failures == 0 && switch_levels[0] + switch_levels[1] == 8,
         $sformatf("RCLK keeps its phase across 8 switches: resumes on the new root's falling edge at full rate (paused high %0d, low %0d)",
                   switch_levels[1], switch_levels[0]));
    report_waits(IN_SWITCH_TO_DIR, 1'b0, GROUPS);
    report_waits(IN_SWITCH_TO_BUF, 1'b1, GROUPS);

    step("CMD written during a mode switch is dropped, with BUSY low");
    fill_site0();
    apb_read(site_address(0, SITE_QUEUE_PEAK), peak);
    target = !applied_dir;
    apb_write(ADDR_MODE, 8'(target));
    situation = target ? IN_SWITCH_TO_DIR : IN_SWITCH_TO_BUF;
    apb_write(ADDR_CMD, CMD_CLEAR);
    situation = AT_REST;
    wait_mode_value({1'b0, target, target}, 400, "CMD during a switch", value);
    applied_dir = target;
    wait_hold_low(200, "CMD during a switch");
    apb_read(site_address(0, SITE_QUEUE_PEAK), value);
    note(peak > 1 && value == peak, $sformatf("CLEAR written during a switch is dropped: QUEUE_PEAK %0d before, %0d after", peak, value));
    rd_bytes.delete();
    collecting = 1'b1;
    target = !applied_dir;
    apb_write(ADDR_MODE, 8'(target));
    situation = target ? IN_SWITCH_TO_DIR : IN_SWITCH_TO_BUF;
    apb_write(ADDR_CMD, CMD_READOUT);
    situation = AT_REST;
    wait_mode_value({1'b0, target, target}, 400, "READOUT during a switch", value);
    applied_dir = target;
    wait_hold_low(200, "READOUT during a switch");
    target = !applied_dir;
    apb_write(ADDR_MODE, 8'(target));
    situation = target ? IN_SWITCH_TO_DIR : IN_SWITCH_TO_BUF;
    apb_read(ADDR_CORE_STATUS, value);
    situation = AT_REST;
    note(value[0] == 1'b0 && value[3] == 1'b1, $sformatf("CORE_STATUS 0x%02h during a switch: BUSY low, HOLD high", value));
    wait_mode_value({1'b0, target, target}, 400, "CORE_STATUS during a switch", value);
    applied_dir = target;
    wait_hold_low(200, "CORE_STATUS during a switch");
    wait_ns(2000.0);
    collecting = 1'b0;
    note(rd_bytes.size() == 0, $sformatf("READOUT written during a switch is dropped (%0d bytes)", rd_bytes.size()));

    step("MODE written during a CLEAR: the CLEAR ends, then the switch runs");
    for (int pass = 0; pass < 2; pass++) begin
      fill_site0();
      hold_falls.delete();
      target = !applied_dir;
      apb_write(ADDR_CMD, CMD_CLEAR);
      situation = IN_CLEAR;
      apb_write(ADDR_MODE, 8'(target));
      situation = AT_REST;
      wait_mode_value({1'b0, target, target}, 800, "MODE during a CLEAR", value);
      applied_dir = target;
      wait_hold_low(200, "MODE during a CLEAR");
      model.clear();
      apb_read(site_address(0, SITE_QUEUE_PEAK), peak);
      note(peak == 0 && hold_falls.size() == 1,
           $sformatf("MODE written during a CLEAR in %s: QUEUE_PEAK %0d after, HOLD fell %0d times", target ? "BUF" : "DIR", peak,
                     hold_falls.size()));
    end
    step("CLEAR against the switch that a MODE request kept during a switch starts, swept across their meeting");
    cleared = 0;
    dropped = 0;
    failures = 0;
    if (!applied_dir)
      switch_mode(1'b1, "meeting");
    for (int k = 0; k < 14; k++) begin
      // a deep site 0 queue lengthens the first switch's drain, so that both MODE writes end before its pause
      fill_site0();
      segments.push_back(make_segment(4'h1, {8'($urandom_range(0, 200)), 5'($urandom_range(0, 31))}, 13'd32, 200, 100));
      repeat (30)
        @(fclk_tick);
      drop_on_hold = 1'b1;
      edge_log_begin();
      apb_write(ADDR_MODE, 8'h00);
      apb_write(ADDR_MODE, 8'h01);
      first_pause_start(begun);
      edge_log_on = 1'b0;
      if (begun + 60.0 + 9.0 * k > $realtime)
        wait_ns(begun + 60.0 + 9.0 * k - $realtime);
      situation = IN_SWITCH_TO_DIR;
      posted = $realtime;
      apb_write(ADDR_CMD, CMD_CLEAR);
      situation = AT_REST;
      peak = 8'd2;
      wait_mode_value(3'b011, 800, "CLEAR against a kept request", value);
      wait_hold_low(2000, "CLEAR against a kept request");
      drop_on_hold = 1'b0;
      wait_tester_idle();
      apb_read(site_address(0, SITE_QUEUE_PEAK), value);
      $display("CLEAR posted %0.1f ns after the first pause began: QUEUE_PEAK %0d after", posted - begun, value);
      if (value == 0) begin
        cleared++;
        model.clear();
      end else if (value >= peak) begin
        dropped++;
      end else begin
        failures++;
        fail($sformatf("CLEAR against a kept request: QUEUE_PEAK %0d before, %0d after", peak, value));
      end
    end
    note(failures == 0 && cleared > 0 && dropped > 0,
         $sformatf("CLEAR against the second switch: run before it %0d times, dropped behind it %0d times", cleared, dropped));
    check_status("after the meeting of CLEAR and a switch");

    step("a map register written with beats in flight, in BUF");
    switch_mode(1'b0, "meeting");
    identity_map(0);
    apb_write(ADDR_CMD, CMD_CLEAR);
    situation = IN_CLEAR;
    probe_groups(1);
    situation = AT_REST;
    wait_hold_low(3000, "CLEAR in BUF");
    model.clear();
    report_waits(IN_CLEAR, 1'b0, GROUPS);
    rd_bytes.delete();
    segment = make_segment(4'h1, {8'd0, 5'd2}, 13'd32, 160, 100);
    for (int i = 0; i < 160; i++)
      segment.data[i] = 16'h0001;
    segments.push_back(segment);
    repeat (40)
      @(fclk_tick);
    // the model keeps the old map, so nothing is compared with it until the soft reset below
    apb_write(site_address(0, SITE_XOR_LO), 8'h10);
    wait_tester_idle();
    wait_quiet();
    collecting = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    for (int i = 0; i < 100000 && rd_bytes.size() < 160 * (COLUMNS / 8); i++)
      @(rclk_tick);
    mismatches = 0;
    rows_new = 0;
    boundary = -1;
    for (int row = 0; row < 160; row++) begin
      bit old_bit;
      bit new_bit;
      old_bit = rd_bytes[row * (COLUMNS / 8) + 1][0];
      new_bit = rd_bytes[row * (COLUMNS / 8) + 9][0];
      for (int b = 0; b < COLUMNS / 8; b++)
        if (rd_bytes[row * (COLUMNS / 8) + b] != ((b == 1 && old_bit) || (b == 9 && new_bit) ? 8'h01 : 8'h00))
          mismatches++;
      if (old_bit == new_bit)
        mismatches++;
      if (new_bit && boundary < 0)
        boundary = row;
      if (new_bit)
        rows_new++;
    end
    note(mismatches == 0 && boundary > 0 && rows_new == 160 - boundary,
         $sformatf("map written in flight: rows 0 to %0d took the old map and %0d to 159 the new, %0d bytes wrong", boundary - 1,
                   boundary, mismatches));

    step("soft reset in mid-readout in BUF, with MODE and CMD written during it");
    first = stray_bytes;
    @(posedge RCLK);
    count_begin(1'b0);
    soft_reset_request();
    soft_start = apb_end_time;
    situation = IN_SOFT_RESET;
    model.site[1].write_register(SITE_SPARE_COLS, 8'h5C);
    apb_transfer(1'b1, site_address(1, SITE_SPARE_COLS), 8'h5C, value, error, waits, aborted);
    note(waits == 36 && apb_end_time - soft_start == 39.0 * apb_period,
         $sformatf("the first core access after the SOFT_RESET write in BUF waits %0d, done %0.0f ns after it (36, 1560 ns)", waits,
                   apb_end_time - soft_start));
    apb_read(ADDR_ID, value);
    apb_write(ADDR_MODE, 8'h00);
    situation = AT_REST;
    wait_reset_done("soft reset in a readout, BUF");
    count_watch = 1'b0;
    note(stray_bytes == first && RD_V === 1'b0, "soft reset in a readout in BUF: no byte after it");
    apb_read(site_address(1, SITE_SPARE_COLS), value);
    note(value == 8'h5C, $sformatf("a site write during the soft reset lands after it: SPARE_COLS 0x%02h", value));
    begin
      int odd;
      odd = 0;
      if (count_rises.size() > 0 && count_rises[0] > 2)
        odd++;
      for (int i = 1; i < count_rises.size(); i++)
        if (count_rises[i] != count_rises[i - 1] + 2)
          odd++;
      note(count_rises.size() > 100 && odd == 0 && count_misplaced == 0,
           $sformatf("RCLK through the soft reset in BUF: %0d rises, every one 2 CLK_REF edges after the last, %0d off",
                     count_rises.size(), odd + count_misplaced));
    end
    for (int s = 0; s < SITES; s++) begin
      site_write(s, SITE_SPARE_ROWS, 8'd255);
      site_write(s, SITE_SPARE_COLS, 8'd255);
    end

    step("MODE and READOUT written during the soft reset");
    hold_falls.delete();
    reset_in_switch = 1'b1;
    rd_bytes.delete();
    soft_reset_request();
    collecting = 1'b1;
    situation = IN_SOFT_RESET;
    apb_write(ADDR_MODE, 8'h01);
    apb_write(ADDR_CMD, CMD_READOUT);
    apb_read(ADDR_CORE_STATUS, value);
    situation = AT_REST;
    wait_reset_done("MODE during the soft reset");
    reset_in_switch = 1'b0;
    wait_mode_value(3'b011, 400, "MODE during the soft reset", value);
    applied_dir = 1'b1;
    collecting = 1'b0;
    note(hold_falls.size() == 1 && rd_bytes.size() == 0,
         $sformatf("MODE written during the soft reset switches after the sweep, HOLD fell %0d times, READOUT dropped (%0d bytes)",
                   hold_falls.size(), rd_bytes.size()));
    report_waits(IN_SOFT_RESET, 1'b0, GROUPS);

    step("soft reset during a CLEAR");
    fill_site0();
    hold_falls.delete();
    apb_write(ADDR_CMD, CMD_CLEAR);
    soft_reset_request();
    wait_reset_done("soft reset in a CLEAR");
    apb_read(ADDR_CORE_STATUS, value);
    apb_read(site_address(0, SITE_QUEUE_PEAK), peak);
    note(hold_falls.size() == 1 && value == 8'h00 && peak == 8'h00,
         $sformatf("soft reset during a CLEAR: HOLD fell %0d times, CORE_STATUS 0x%02h, QUEUE_PEAK %0d after", hold_falls.size(),
                   value, peak));

    step("the first access after PRESETn, in DIR and in BUF");
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 3; g++) begin
        int expected_waits;
        int group;
        group = (g == 0) ? GROUP_PCLK : ((g == 1) ? GROUP_MODE : GROUP_SITE);
        at_pclk(5.0);
        pulse_presetn(2.0 * apb_period);
        situation = AFTER_PRESETN;
        case (group)
          GROUP_PCLK: begin
            direct_transfer(1'b0, ADDR_ID, 8'h00, value, waits);
            expected_waits = 2;
          end
          GROUP_MODE: begin
            direct_transfer(1'b1, ADDR_MODE, 8'(applied_dir), value, waits);
            expected_waits = 7;
          end
          default: begin
            direct_transfer(1'b0, site_address(g, SITE_COLUMNS), 8'h00, value, waits);
            expected_waits = applied_dir ? 8 : 7;
          end
        endcase
        situation = AT_REST;
        note(waits == expected_waits,
             $sformatf("first access after PRESETn in %s, %s: %0d wait states (%0d)", applied_dir ? "DIR" : "BUF",
                       group_names[group], waits, expected_waits));
        apb_read(ADDR_CORE_STATUS, value);
        apb_write(ADDR_CMD, 8'h00);
      end
      apb_read(ADDR_MODE, value);
      note(value[2:0] == {1'b0, applied_dir, 1'b0}, $sformatf("MODE 0x%02h after PRESETn: request cleared, applied mode kept", value));
      report_waits(AFTER_PRESETN, applied_dir, 3);
      if (pass == 0)
        switch_mode(1'b0, "meeting");
    end

    step("the first access after RST_N, and the RCLK phase from the release");
    for (int pass = 0; pass < 2; pass++) begin
      at_pclk(pass ? 23.0 : 25.0);
      pulse_rst_n(100.0);
      count_begin(1'b0);
      begun = $realtime;
      if (ref_rise_time == $realtime)
        fail("RST_N released on a rising CLK_REF edge, the RCLK phase is not decided");
      situation = AFTER_RST_N;
      if (pass == 0) begin
        direct_transfer(1'b0, ADDR_CORE_STATUS, 8'h00, value, waits);
        note(value == 8'h09 && waits <= 6,
             $sformatf("first access after RST_N: CORE_STATUS 0x%02h after %0d wait states (0x09, at most 6)", value, waits));
        apb_read(ADDR_ID, value);
        apb_write(ADDR_MODE, 8'h00);
        apb_write(ADDR_CMD, 8'h00);
        apb_read(site_address(3, SITE_SPARE_ROWS), value);
        note(value == 8'h00, $sformatf("a site register read after RST_N gives its reset value 0x%02h", value));
      end else begin
        direct_transfer(1'b0, ADDR_ID, 8'h00, value, waits);
        note(value == 8'hFB && waits == 0, $sformatf("ID in the first cycle after RST_N: 0x%02h, %0d wait states", value, waits));
      end
      situation = AT_REST;
      wait_reset_done("RST_N in the meeting test");
      count_watch = 1'b0;
      first = -1;
      failures = 0;
      for (int i = 0; i < count_rises.size(); i++) begin
        if (count_rises[i] >= 3) begin
          if (first < 0)
            first = count_rises[i];
          else if (count_rises[i] != count_rises[i - 1] + 2)
            failures++;
        end
      end
      note(first == 4 && failures == 0 && count_misplaced == 0 && count_hold_fall >= 5 && count_hold_fall % 2 == 1,
           $sformatf("RCLK after RST_N: first rise after the load at CLK_REF edge %0d (4), %0d rises off, HOLD fell at edge %0d (odd)",
                     first, failures + count_misplaced, count_hold_fall));
    end
    report_waits(AFTER_RST_N, 1'b0, GROUPS);

    step("RST_N, PRESETn and the soft reset together, each at its minimum length");
    switch_mode(1'b1, "meeting");
    traffic_begin();
    wait_ns(1500.0);
    soft_reset_request();
    wait_ns(200.0);
    fork
      pulse_rst_n(100.0);
      pulse_presetn(2.0 * apb_period);
    join
    wait_reset_done("three resets");
    traffic_end();
    mismatches = 0;
    apb_expect(ADDR_MODE, 8'h00, "MODE after three resets", mismatches);
    apb_expect(ADDR_SOFT_RESET, 8'h00, "SOFT_RESET after three resets", mismatches);
    apb_expect(site_address(2, SITE_SPARE_COLS), 8'h00, "SPARE_COLS after three resets", mismatches);
    apb_expect(ADDR_CORE_STATUS, {5'b0, model.any_unrepairable(), 2'b00}, "CORE_STATUS after three resets", mismatches);
    note(mismatches == 0, "RST_N, PRESETn and the soft reset together: BUF, every register at reset");
    failures = 0;
    foreach (rst_widths[i])
      if (magnitude(rst_widths[i] - 100.0) > 0.001)
        failures++;
    foreach (presetn_widths[i])
      if (magnitude(presetn_widths[i] - 2.0 * apb_period) > 0.001)
        failures++;
    note(failures == 0 && rst_widths.size() >= 3 && presetn_widths.size() >= 7,
         $sformatf("%0d RST_N pulses of 100 ns and %0d PRESETn pulses of 2 PCLK cycles, %0d of other lengths", rst_widths.size(),
                   presetn_widths.size(), failures));
    wait_watch = 1'b0;
    pulse_watch = 1'b0;

    for (int s = 0; s < SITES; s++)
      random_spares(s, 30);
    push_and_wait(make_segment(4'hF, 13'($urandom()), random_step(), 300, 60));
    check_status("meeting end");
  endtask

  // summary
  task automatic finish_run();
    $display("CHECK %s  RCLK phase: %0d output changes at half a BUF cycle, %0d at half a DIR cycle, %0d after a pause, %0d outside",
             (phase_errors == 0) ? "pass" : "FAIL", phase_ref, phase_fast, phase_paused, phase_errors);
    $display("CHECK %s  levels during resets: %0d errors", (reset_level_errors == 0) ? "pass" : "FAIL", reset_level_errors);
    $display("CHECK pass  HOLD fell at most %0.1f ns after a reset release", hold_release_worst);
    if (abort_latency_worst[0] > 0.0 || abort_latency_worst[1] > 0.0)
      $display("CHECK pass  worst ABORT latency %0.2f BUF cycles, %0.2f DIR cycles", abort_latency_worst[0] / ref_period,
               abort_latency_worst[1] / fast_period);
    note(stray_bytes == 0, $sformatf("no readout bytes outside a readout (%0d)", stray_bytes));
    note(phase_rises > 0 && phase_load_errors == 0,
         $sformatf("RCLK phase after %0d RST_N releases: %0d rises checked, %0d wrong phases or levels",
                   phase_releases, phase_rises, phase_load_errors));
    $display("RST_N releases: %0d checked, %0d in the race window (%0d taken by the edge they race), %0d odd", releases_checked,
             releases_in_window, releases_in_window_late, releases_odd);
    note(phase_ref + phase_fast > 0, "RD, HOLD and ABORT changed at least once");
    if (pin_delays)
      $display("RCLK edges within %0.3f to %0.3f ns of their latency behind CLK_REF, %0.3f to %0.3f ns behind FCLK",
               latency_spread[0][0], latency_spread[0][1], latency_spread[1][0], latency_spread[1][1]);
    note(clock_edge_errors == 0, $sformatf("%0d RCLK edges and %0d APB output changes on the edges of their clocks", rclk_edges,
                                           apb_output_changes));
    if (switch_pauses > 0)
      note(switch_pause_errors == 0,
           $sformatf("RCLK paused %0.3f to %0.3f ns in %0d switches, HOLD released on time after %0d switches to BUF",
                     switch_pause_shortest, switch_pause_longest, switch_pauses, switch_releases));
    if (assertions_checked > 0)
      note(assertion_errors == 0, $sformatf("HOLD high, RD_V and ABORT low at once after each of %0d RST_N assertions",
                                            assertions_checked));
    if (phase_errors != 0 || reset_level_errors != 0)
      errors++;
    $display("SUMMARY %s: %0d checks, %0d errors, %0d data beats, %0.1f us", test_name, checks, errors,
             model.beats(), $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ref_period));
    void'($value$plusargs("fclk_period_ns=%f", fast_period));
    void'($value$plusargs("pclk_period_ns=%f", apb_period));
    void'($value$plusargs("scan_period_ns=%f", scan_period));
    if (!(ref_period > 1.0 && fast_period > 1.0 && apb_period > 1.0 && scan_period > 1.0)) begin
      $display("ERROR clock periods CLK_REF %0.3f, FCLK %0.3f, PCLK %0.3f, SCAN_CLK %0.3f ns", ref_period, fast_period,
               apb_period, scan_period);
      $display("BENCH FAIL");
      $fatal(1, "bad clock period");
    end
    watchdog_ns = WATCHDOG_PCLK_CYCLES * apb_period;
    pin_delays = $test$plusargs("pin_delays");
    void'($value$plusargs("pin_tolerance_ns=%f", pin_tolerance));
    void'($value$plusargs("reset_settle_ns=%f", reset_settle_ns));
    if ($value$plusargs("release_window=%s", release_window_text))
      release_window_given = $sscanf(release_window_text, "%f:%f", release_opens, release_closes) == 2
                             && release_closes > release_opens && release_closes - release_opens < ref_period;
    // with delays the phase check needs the window from the layout's timing
    if (pin_delays && !release_window_given) begin
      $display("ERROR no race window of the RST_N release (+release_window=START:END in ns), got '%s'", release_window_text);
      $display("BENCH FAIL");
      $fatal(1, "no release window");
    end
    if (pin_delays)
      $display("RST_N release window %0.3f to %0.3f ns after a rising CLK_REF edge", release_opens, release_closes);
    void'($urandom(seed));
    model = new();
    RST_N = 1'b0;
    PRESETn = 1'b0;
    settings_ready = 1'b1;
    $display("RUN %s seed %0d, CLK_REF %0.3f ns, FCLK %0.3f ns, PCLK %0.3f ns, SCAN_CLK %0.3f ns", test_name, seed, ref_period,
             fast_period, apb_period, scan_period);

    start_up();
    case (test_name)
      "workload":  test_workload();
      "abort":     test_abort();
      "pipeline":  test_pipeline();
      "registers": test_registers();
      "resets":    test_resets();
      "switch":    test_switch();
      "random":    test_random();
      "scan":      test_scan();
      "meeting":   test_meeting();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    $display("ERROR watchdog: %s did not finish in %0.0f us", test_name, watchdog_ns / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
