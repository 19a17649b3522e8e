`timescale 1ns/1ps

module reset_pulse_tb;

  localparam bit [7:0] ADDR_MODE = 8'h01;
  localparam longint FAST_PERIOD_PS = 10000;
  localparam realtime APB_PERIOD = 40.0;
  localparam longint BIN_PS = 250;
  localparam int FAST_BINS = 40;
  localparam int BUF_RESETS = 8;
  localparam int DIR_RESETS = 80;
  localparam int SWITCH_STEPS = 56;
  localparam longint SWITCH_STEP_PS = 12500;
  localparam int FAST_LAST_EDGE = 2;
  localparam int REF_FIRST_EDGE = 9;
  localparam int NEAR_PERIODS = 10;
  localparam int FAST_FOLLOWED = 8;
  localparam longint PLAN_AHEAD_PS = 1500000;
  localparam longint PLAN_MARGIN_PS = 200000;
  localparam longint HOLD_LIMIT_PS = 20000000;
  localparam longint LENGTHS_PS [6] = '{100000, 163000, 100250, 412000, 1000000, 131000};

  typedef enum int {KIND_BUF, KIND_DIR, KIND_SWITCH} kind_t;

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

  // settings
  int seed = 1;
  bit verbose = 1'b0;
  realtime nominal_period = 6.4516;
  realtime timeout_us = 3000.0;
  longint ref_high_ps = 0;
  longint ref_period_ps = 0;
  int ref_bins = 0;
  bit clocks_on = 1'b0;

  int errors = 0;
  string stage = "start-up";

  function automatic void fail(string what);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic realtime ns(longint ps);
    return ps / 1000.0;
  endfunction

  // reference clock
  longint ref_origin_ps = 0;
  longint ref_rise_ps = -1;

  initial begin : reference_clock
    wait (clocks_on);
    #($urandom_range(100, 6000) / 1000.0);
    ref_origin_ps = now_ps();
    forever begin
      CLK_REF = 1'b1;
      #(ns(ref_high_ps));
      CLK_REF = 1'b0;
      #(ns(ref_period_ps - ref_high_ps));
    end
  end

  function automatic longint ref_phase_ps(longint time_ps);
    longint phase;
    phase = (time_ps - ref_origin_ps) % ref_period_ps;
    return phase < 0 ? phase + ref_period_ps : phase;
  endfunction

  // clock edges after the latest RST_N fall, E1, E2, ... on CLK_REF and F1, F2, ... on FCLK
  bit counting = 1'b0;
  int ref_count = 0;
  int fast_count = 0;
  longint ref_first_ps = -1;
  longint fast_edge_ps [FAST_LAST_EDGE + 1];
  longint fall_ps = 0;
  longint rclk_from_ps = -1;

  // fail clock
  // a planned RST_N fall stretches one low phase in BUF, so that the fall lands at a chosen FCLK offset and CLK_REF
  // phase once the switch to DIR has finished. FCLK then runs at its period through DIR.
  longint fast_rise_ps = -1;
  longint fast_next_rise_ps = -1;
  bit plan_wanted = 1'b0;
  bit plan_ready = 1'b0;
  longint plan_fast_ps = 0;
  longint plan_ref_ps = 0;
  longint planned_fall_ps = 0;

  initial begin : fail_clock
    longint low_ps;
    longint start_ps;
    longint stretch_ps;
    wait (clocks_on);
    #($urandom_range(100, 9900) / 1000.0);
    forever begin
      FCLK = 1'b1;
      #(ns(FAST_PERIOD_PS / 2));
      FCLK = 1'b0;
      low_ps = FAST_PERIOD_PS / 2;
      if (plan_wanted) begin
        start_ps = now_ps() + low_ps + PLAN_AHEAD_PS / FAST_PERIOD_PS * FAST_PERIOD_PS + plan_fast_ps;
        stretch_ps = plan_ref_ps - ref_phase_ps(start_ps);
        if (stretch_ps < 0)
          stretch_ps += ref_period_ps;
        low_ps += stretch_ps;
        planned_fall_ps = start_ps + stretch_ps;
        plan_wanted = 1'b0;
        plan_ready = 1'b1;
      end
      fast_next_rise_ps = now_ps() + low_ps;
      #(ns(low_ps));
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #($urandom_range(100, 39900) / 1000.0);
    forever begin
      PCLK = 1'b1;
      #(APB_PERIOD / 2.0);
      PCLK = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // site clock pins
  wire [3:0] site_clock = {dut.u_site3.core_clk, dut.u_site2.core_clk, dut.u_site1.core_clk, dut.u_site0.core_clk};

  bit pulse_watch = 1'b0;
  longint site_rise_ps [4] = '{-1, -1, -1, -1};
  longint site_fall_ps [4] = '{-1, -1, -1, -1};
  longint narrowest_ps [2] = '{64'd1 << 40, 64'd1 << 40};
  string narrowest_where [2] = '{"none", "none"};
  int site_pulses [4] = '{0, 0, 0, 0};
  int narrow_pulses = 0;
  int unknown_edges = 0;

  // pulses that end in the first ten CLK_REF periods after an RST_N fall, by kind
  bit near_fall = 1'b0;
  kind_t fall_kind = KIND_BUF;
  longint near_narrowest_ps [3][2];
  longint near_longest_low_ps [3] = '{0, 0, 0};

  for (genvar site = 0; site < 4; site++) begin : g_watch
    longint last_edge_ps = 0;
    bit seen = 1'b0;

    always @(site_clock[site]) begin
      longint width_ps;
      bit level;
      if ($isunknown(site_clock[site])) begin
        if (pulse_watch) begin
          unknown_edges++;
          if (unknown_edges <= 5)
            fail($sformatf("u_site%0d core_clk is %b (%s)", site, site_clock[site], stage));
        end
        seen = 1'b0;
      end else begin
        if (seen) begin
          if (site_clock[site])
            site_rise_ps[site] = now_ps();
          else
            site_fall_ps[site] = now_ps();
        end
        width_ps = now_ps() - last_edge_ps;
        level = !site_clock[site];
        if (pulse_watch && seen) begin
          site_pulses[site]++;
          if (width_ps < narrowest_ps[level]) begin
            narrowest_ps[level] = width_ps;
            narrowest_where[level] = $sformatf("u_site%0d, ending at %0.3f ns, %s", site, $realtime, stage);
          end
          if (near_fall) begin
            if (width_ps < near_narrowest_ps[fall_kind][level])
              near_narrowest_ps[fall_kind][level] = width_ps;
            if (!level && width_ps > near_longest_low_ps[fall_kind])
              near_longest_low_ps[fall_kind] = width_ps;
          end
          if (real'(width_ps) < nominal_period * 500.0) begin
            narrow_pulses++;
            if (narrow_pulses <= 10)
              fail($sformatf("u_site%0d core_clk %s pulse of %0.3f ns (%s)", site, level ? "high" : "low",
                             ns(width_ps), stage));
          end
        end
        seen = 1'b1;
        last_edge_ps = now_ps();
      end
    end
  end

  function automatic bit all_rose(longint edge_ps);
    for (int site = 0; site < 4; site++)
      if (site_rise_ps[site] != edge_ps || site_clock[site] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  // CORE_CLK on CLK_REF, watched from an RST_N fall until the next MODE write
  // every CLK_REF rise must reach the four pins at once, in BUF from the window's start and otherwise from E9 on.
  // besides those rises a pin may rise only at F1 or F2 outside BUF, and at an earlier CLK_REF rise in a switch.
  // the resume is the first followed CLK_REF rise after the last one that was missed
  bit watch_ref = 1'b0;
  int window_serial = 0;
  kind_t window_kind = KIND_BUF;
  string window_label = "";
  longint window_after_ps = 0;
  longint window_fall_ps = 0;
  longint window_release_ps = 0;
  longint window_hold_ps = 0;
  longint window_run_ps = -1;
  int window_run_edge = 0;
  int window_first_edge = 0;
  int window_last_fast = 0;
  int window_edges = 0;
  bit window_last_missed = 1'b0;
  int window_misses = 0;
  int window_late_misses = 0;
  int window_followed = 0;
  int away_edges = 0;

  always @(posedge CLK_REF) begin : ref_follow
    longint edge_ps;
    int serial;
    edge_ps = now_ps();
    ref_rise_ps = edge_ps;
    if (counting) begin
      ref_count++;
      if (ref_count == REF_FIRST_EDGE) begin
        ref_first_ps = edge_ps;
        if (fall_kind != KIND_BUF)
          rclk_from_ps = edge_ps;
      end
    end
    serial = window_serial;
    if (watch_ref && edge_ps > window_after_ps) begin
      #0.001;
      if (watch_ref && serial == window_serial) begin
        window_edges++;
        if (all_rose(edge_ps)) begin
          if (window_run_ps < 0 || window_last_missed) begin
            window_run_ps = edge_ps;
            window_run_edge = window_edges;
          end
          if (window_first_edge == 0)
            window_first_edge = window_edges;
          window_last_missed = 1'b0;
          window_followed++;
        end else begin
          window_misses++;
          if (window_kind == KIND_BUF || window_edges >= REF_FIRST_EDGE)
            window_late_misses++;
          window_last_missed = 1'b1;
        end
      end
    end
  end

  for (genvar site = 0; site < 4; site++) begin : g_away
    always @(posedge site_clock[site]) begin
      longint edge_ps;
      bit on_ref;
      bit on_fast;
      edge_ps = now_ps();
      if (watch_ref && edge_ps > window_after_ps && site_clock[site] === 1'b1) begin
        #0.001;
        on_ref = ref_rise_ps == edge_ps;
        on_fast = 1'b0;
        if (window_kind == KIND_DIR && !(ref_first_ps >= 0 && edge_ps >= ref_first_ps))
          on_ref = 1'b0;
        if (window_kind != KIND_BUF)
          for (int k = 1; k <= FAST_LAST_EDGE; k++)
            if (fast_edge_ps[k] == edge_ps) begin
              on_fast = 1'b1;
              if (k > window_last_fast)
                window_last_fast = k;
            end
        if (!on_ref && !on_fast) begin
          away_edges++;
          if (away_edges <= 5)
            fail($sformatf("u_site%0d core_clk rose %0.3f ns after RST_N fell, %s (CLK_REF rise %0d, FCLK rise %0d; %s)",
                           site, ns(edge_ps - window_fall_ps),
                           window_kind == KIND_BUF ? "not at a CLK_REF rise" :
                           window_kind == KIND_DIR ? "neither at F1, F2 nor at a CLK_REF rise from E9 on" :
                           "neither at F1, F2 nor at a CLK_REF rise", ref_count, fast_count, window_label));
        end
      end
    end
  end

  // CORE_CLK on FCLK
  // in DIR the pulses that begin at F1 and F2 must reach the pins whole, and in a switch those that pass must be whole
  int fast_followed = 0;

  always @(posedge FCLK) begin : fast_follow
    longint edge_ps;
    int count;
    edge_ps = now_ps();
    fast_rise_ps = edge_ps;
    if (counting) begin
      fast_count++;
      if (fast_count <= FAST_LAST_EDGE)
        fast_edge_ps[fast_count] = edge_ps;
    end
    count = fast_count;
    #0.001;
    if (all_rose(edge_ps))
      fast_followed++;
    else
      fast_followed = 0;
    if (watch_ref && window_kind == KIND_DIR && count >= 1 && count <= FAST_LAST_EDGE && !all_rose(edge_ps))
      fail($sformatf("%s: the FCLK pulse at F%0d did not reach the four pins", window_label, count));
  end

  always @(negedge FCLK) begin : fast_whole
    longint edge_ps;
    int count;
    edge_ps = now_ps();
    count = fast_count;
    #0.001;
    if (watch_ref && window_kind != KIND_BUF && count >= 1 && count <= FAST_LAST_EDGE)
      for (int site = 0; site < 4; site++)
        if (site_rise_ps[site] == fast_edge_ps[count] && (site_fall_ps[site] != edge_ps || site_clock[site] !== 1'b0))
          fail($sformatf("%s: the FCLK pulse at F%0d did not end with FCLK at u_site%0d", window_label, count, site));
  end

  // RCLK while RST_N is low, from the fall in BUF and from E9 otherwise
  longint rclk_edge_ps = 0;
  int rclk_levels = 0;
  int resets = 0;

  always @(RCLK) begin : rclk_watch
    longint edge_ps;
    edge_ps = now_ps();
    if (resets > 0 && RST_N === 1'b0 && $isunknown(RCLK))
      fail($sformatf("RCLK is %b while RST_N is low (%s)", RCLK, stage));
    else if (resets > 0 && RST_N === 1'b0 && rclk_from_ps >= 0 && rclk_edge_ps >= rclk_from_ps) begin
      rclk_levels++;
      if (edge_ps - rclk_edge_ps > ref_period_ps)
        fail($sformatf("RCLK level of %0.3f ns while RST_N is low (%s)", ns(edge_ps - rclk_edge_ps), stage));
    end
    rclk_edge_ps = edge_ps;
  end

  // figures
  longint resume_least_ps [3] = '{64'd1 << 40, 64'd1 << 40, 64'd1 << 40};
  longint resume_most_ps [3] = '{-1, -1, -1};
  int run_edge_least [3] = '{1 << 30, 1 << 30, 1 << 30};
  int run_edge_most [3] = '{-1, -1, -1};
  int last_fast_least [3] = '{1 << 30, 1 << 30, 1 << 30};
  int last_fast_most [3] = '{-1, -1, -1};
  longint last_fast_least_ps = 64'd1 << 40;
  longint last_fast_most_ps = -1;
  int fast_passed = 0;
  int kind_resets [3] = '{0, 0, 0};
  longint hold_most_ps = 0;
  int buf_misses = 0;
  longint plan_slack_least_ps = 64'd1 << 40;
  int fast_bin_hits [FAST_BINS];
  int ref_bin_hits [40];

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_BUF: return "BUF";
      KIND_DIR: return "DIR";
      default: return "switch";
    endcase
  endfunction

  function automatic void open_window(kind_t kind, string label, longint after_ps);
    window_serial++;
    watch_ref = 1'b1;
    window_kind = kind;
    window_label = label;
    window_after_ps = after_ps;
    window_run_ps = -1;
    window_run_edge = 0;
    window_first_edge = 0;
    window_last_fast = 0;
    window_edges = 0;
    window_last_missed = 1'b0;
    window_misses = 0;
    window_late_misses = 0;
    window_followed = 0;
  endfunction

  function automatic void close_window();
    longint resume_ps;
    if (!watch_ref)
      return;
    watch_ref = 1'b0;
    resume_ps = window_run_ps - window_fall_ps;
    if (window_run_ps < 0 || window_last_missed) begin
      fail($sformatf("%s: CORE_CLK is not on CLK_REF in BUF before the next switch (%0d CLK_REF rises missed, %0d followed)",
                     window_label, window_misses, window_followed));
      return;
    end
    if (window_kind == KIND_BUF) begin
      buf_misses += window_misses;
      if (window_misses != 0)
        fail($sformatf("%s: in BUF RST_N changed CORE_CLK, %0d CLK_REF rises missed", window_label, window_misses));
      resume_ps = 0;
    end else begin
      if (window_edges < REF_FIRST_EDGE)
        fail($sformatf("%s: the window closed at CLK_REF rise %0d, before E%0d", window_label, window_edges,
                       REF_FIRST_EDGE));
      else if (window_late_misses != 0)
        fail($sformatf("%s: CORE_CLK missed %0d CLK_REF rises from E%0d on", window_label, window_late_misses,
                       REF_FIRST_EDGE));
      else if (window_kind == KIND_DIR && window_first_edge != REF_FIRST_EDGE)
        fail($sformatf("%s: the first CLK_REF rise at the pins was E%0d, not E%0d (%0.3f ns after RST_N fell)",
                       window_label, window_first_edge, REF_FIRST_EDGE, ns(resume_ps)));
      if (window_kind == KIND_DIR && window_last_fast != FAST_LAST_EDGE)
        fail($sformatf("%s: the last FCLK pulse at the pins began at F%0d, not F%0d", window_label, window_last_fast,
                       FAST_LAST_EDGE));
      if (window_run_edge < run_edge_least[window_kind])
        run_edge_least[window_kind] = window_run_edge;
      if (window_run_edge > run_edge_most[window_kind])
        run_edge_most[window_kind] = window_run_edge;
      if (window_last_fast < last_fast_least[window_kind])
        last_fast_least[window_kind] = window_last_fast;
      if (window_last_fast > last_fast_most[window_kind])
        last_fast_most[window_kind] = window_last_fast;
      if (window_last_fast > 0) begin
        fast_passed++;
        if (fast_edge_ps[window_last_fast] - window_fall_ps < last_fast_least_ps)
          last_fast_least_ps = fast_edge_ps[window_last_fast] - window_fall_ps;
        if (fast_edge_ps[window_last_fast] - window_fall_ps > last_fast_most_ps)
          last_fast_most_ps = fast_edge_ps[window_last_fast] - window_fall_ps;
      end
    end
    if (resume_ps < resume_least_ps[window_kind])
      resume_least_ps[window_kind] = resume_ps;
    if (resume_ps > resume_most_ps[window_kind])
      resume_most_ps[window_kind] = resume_ps;
    if (verbose)
      $display("%s: resume %0.3f ns at E%0d, last FCLK pulse F%0d, %0d CLK_REF rises missed, RST_N %0.3f ns, HOLD fell %0.3f ns after the release",
               window_label, ns(resume_ps), window_run_edge, window_last_fast, window_misses,
               ns(window_release_ps - window_fall_ps), ns(window_hold_ps));
  endfunction

  // APB master
  task automatic apb_access(input bit write, input bit [7:0] address, input bit [7:0] wdata, output bit [7:0] rdata);
    bit ready;
    bit error;
    int waits;
    @(posedge PCLK);
    #(APB_PERIOD / 8.0);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address;
    PWDATA = wdata;
    @(posedge PCLK);
    #(APB_PERIOD / 8.0);
    PENABLE = 1'b1;
    waits = 0;
    forever begin
      @(negedge PCLK);
      ready = (PREADY === 1'b1);
      error = (PSLVERR !== 1'b0);
      rdata = PRDATA;
      @(posedge PCLK);
      if (ready)
        break;
      if (++waits > 2000) begin
        fail($sformatf("APB access to 0x%02h never completed", address));
        break;
      end
    end
    if (error)
      fail($sformatf("APB access to 0x%02h ended with PSLVERR", address));
    #(APB_PERIOD / 8.0);
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  task automatic apb_write(bit [7:0] address, bit [7:0] data);
    bit [7:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(bit [7:0] address, output bit [7:0] data);
    apb_access(1'b0, address, 8'h00, data);
  endtask

  // mode switches
  longint switch_most_ps [2] = '{0, 0};

  task automatic switch_mode(bit dir);
    bit [7:0] value;
    longint begun_ps;
    close_window();
    stage = dir ? "switch to DIR" : "switch to BUF";
    apb_write(ADDR_MODE, 8'(dir));
    begun_ps = now_ps();
    for (int i = 0; ; i++) begin
      apb_read(ADDR_MODE, value);
      if (value[2:0] == {1'b0, dir, dir})
        break;
      if (i > 400) begin
        fail($sformatf("%s: MODE stuck at 0x%02h", stage, value));
        break;
      end
    end
    if (now_ps() - begun_ps > switch_most_ps[dir])
      switch_most_ps[dir] = now_ps() - begun_ps;
    stage = dir ? "DIR" : "BUF";
  endtask

  // the tester's view of HOLD, sampled at RCLK rising edges
  task automatic wait_hold_low(longint from_ps, output longint took_ps);
    do begin
      @(posedge RCLK);
      if (now_ps() - from_ps > HOLD_LIMIT_PS) begin
        fail($sformatf("%s: HOLD still high %0.0f ns after the release", stage, ns(HOLD_LIMIT_PS)));
        break;
      end
    end while (HOLD !== 1'b0);
    took_ps = now_ps() - from_ps;
  endtask

  // one RST_N pulse, then BUF with HOLD low
  // a fall on a clock edge is moved off it, because an exact tie in a zero-delay run only tests the event order
  function automatic bit on_clock_edge();
    return now_ps() == fast_rise_ps || now_ps() == fast_next_rise_ps || now_ps() == ref_rise_ps ||
           ref_phase_ps(now_ps()) == 0;
  endfunction

  task automatic pulse_reset(kind_t kind, longint length_ps, string label);
    bit [7:0] value;
    int levels;
    while (on_clock_edge())
      #0.013;
    if (kind != KIND_BUF)
      open_window(kind, label, now_ps());
    counting = 1'b1;
    ref_count = 0;
    fast_count = 0;
    ref_first_ps = -1;
    fast_edge_ps = '{-1, -1, -1};
    fall_kind = kind;
    rclk_from_ps = kind == KIND_BUF ? now_ps() : -1;
    RST_N = 1'b0;
    fall_ps = now_ps();
    window_fall_ps = fall_ps;
    resets++;
    kind_resets[kind]++;
    stage = label;
    levels = rclk_levels;
    near_fall = 1'b1;
    #(ns(NEAR_PERIODS * ref_period_ps));
    near_fall = 1'b0;
    #(ns(length_ps - NEAR_PERIODS * ref_period_ps));
    if (rclk_levels == levels)
      fail($sformatf("%s: RCLK did not toggle while RST_N was low", label));
    else if (now_ps() - rclk_edge_ps > ref_period_ps)
      fail($sformatf("%s: RCLK stopped %0.3f ns before the release", label, ns(now_ps() - rclk_edge_ps)));
    RST_N = 1'b1;
    window_release_ps = now_ps();
    wait_hold_low(window_release_ps, window_hold_ps);
    if (window_hold_ps > hold_most_ps)
      hold_most_ps = window_hold_ps;
    apb_read(ADDR_MODE, value);
    if (value[1] !== 1'b0)
      fail($sformatf("%s: MODE reads 0x%02h after RST_N, the applied mode is not BUF", label, value));
    stage = {"BUF after ", label};
  endtask

  initial begin : main
    longint fast_offset_ps;
    longint ref_target_ps;
    longint bin_width_ps;
    longint delay_ps;
    longint fast_phase_ps;
    longint ref_now_ps;
    int bin;
    string label;
    int missing;
    longint narrowest;
    longint latest;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", nominal_period) || !(nominal_period > 1.0 && nominal_period < 10.0)) begin
      $display("RESET PULSE FAIL: CLK_REF period %0.4f ns", nominal_period);
      $fatal(1, "bad period");
    end
    // each CLK_REF phase is half the nominal period rounded up to the picosecond, so it meets the pulse bound itself
    ref_high_ps = longint'($ceil(nominal_period * 500.0));
    ref_period_ps = 2 * ref_high_ps;
    ref_bins = int'((ref_period_ps + BIN_PS - 1) / BIN_PS);
    void'($urandom(seed));
    for (int i = 0; i < 3; i++)
      near_narrowest_ps[i] = '{64'd1 << 40, 64'd1 << 40};
    $display("reset_pulse: seed %0d, CLK_REF %0.4f ns nominal, %0.3f ns applied, pulse bound %0.4f ns", seed,
             nominal_period, ns(ref_period_ps), nominal_period / 2.0);
    clocks_on = 1'b1;

    // power-up
    #(200.0);
    pulse_watch = 1'b1;
    #(100.0);
    PRESETn = 1'b1;
    #(100.0);
    RST_N = 1'b1;
    stage = "start-up";
    wait_hold_low(now_ps(), window_hold_ps);

    // BUF at rest
    for (int i = 0; i < BUF_RESETS; i++) begin
      label = $sformatf("BUF reset %0d", i);
      #(200.0);
      close_window();
      open_window(KIND_BUF, label, now_ps());
      @(posedge CLK_REF);
      #(ns((i * ref_period_ps) / BUF_RESETS + 37));
      pulse_reset(KIND_BUF, LENGTHS_PS[i % 6], label);
    end

    // switches in progress, to DIR from BUF and to BUF from DIR, after one whole switch each way
    switch_mode(1'b1);
    switch_mode(1'b0);
    for (int dir = 1; dir >= 0; dir--) begin
      for (int step = 0; step < SWITCH_STEPS; step++) begin
        delay_ps = step * SWITCH_STEP_PS + (step * 437) % 1000;
        label = $sformatf("switch to %s, reset %0.3f ns after the MODE write", dir ? "DIR" : "BUF", ns(delay_ps));
        if (!dir)
          switch_mode(1'b1);
        #(ns(300000 + (step * 1913) % 10000));
        close_window();
        stage = dir ? "switch to DIR" : "switch to BUF";
        apb_write(ADDR_MODE, 8'(dir));
        #(ns(delay_ps));
        pulse_reset(KIND_SWITCH, LENGTHS_PS[step % 6], label);
      end
    end

    // DIR, swept over the FCLK and CLK_REF phases
    // the falls sit 13 ps off the clock edges, because an exact tie in a zero-delay run only tests the event order
    for (int k = 0; k < DIR_RESETS; k++) begin
      fast_offset_ps = (k % FAST_BINS) * BIN_PS + (k / FAST_BINS % 2) * BIN_PS / 2 + 13;
      bin = (k * 11) % ref_bins;
      bin_width_ps = ref_period_ps - bin * BIN_PS < BIN_PS ? ref_period_ps - bin * BIN_PS : BIN_PS;
      ref_target_ps = bin * BIN_PS + bin_width_ps / 2;
      plan_fast_ps = fast_offset_ps;
      plan_ref_ps = ref_target_ps;
      plan_ready = 1'b0;
      plan_wanted = 1'b1;
      wait (plan_ready);
      switch_mode(1'b1);
      if (now_ps() > planned_fall_ps - PLAN_MARGIN_PS) begin
        fail($sformatf("DIR reset %0d: the switch to DIR ended at %0.3f ns, too late for the planned fall at %0.3f ns", k,
                       $realtime, ns(planned_fall_ps)));
        break;
      end
      if (planned_fall_ps - now_ps() < plan_slack_least_ps)
        plan_slack_least_ps = planned_fall_ps - now_ps();
      #(ns(planned_fall_ps - now_ps()));
      fast_phase_ps = now_ps() - fast_rise_ps;
      ref_now_ps = ref_phase_ps(now_ps());
      if (fast_followed < FAST_FOLLOWED)
        fail($sformatf("DIR reset %0d: CORE_CLK followed only the last %0d FCLK rises", k, fast_followed));
      fast_bin_hits[fast_phase_ps / BIN_PS]++;
      ref_bin_hits[ref_now_ps / BIN_PS]++;
      label = $sformatf("DIR reset %0d at FCLK +%0.3f ns, CLK_REF +%0.3f ns", k, ns(fast_phase_ps), ns(ref_now_ps));
      pulse_reset(KIND_DIR, LENGTHS_PS[k % 6], label);
    end
    close_window();
    #(200.0);
    pulse_watch = 1'b0;

    // coverage of the sweep
    missing = 0;
    for (int i = 0; i < FAST_BINS; i++)
      if (fast_bin_hits[i] == 0)
        missing++;
    for (int i = 0; i < ref_bins; i++)
      if (ref_bin_hits[i] == 0)
        missing++;
    if (missing != 0)
      fail($sformatf("the DIR resets missed %0d of the %0d FCLK and %0d CLK_REF phase bins of %0.3f ns", missing,
                     FAST_BINS, ref_bins, ns(BIN_PS)));
    if (resets != BUF_RESETS + 2 * SWITCH_STEPS + DIR_RESETS)
      fail($sformatf("%0d RST_N pulses, expected %0d", resets, BUF_RESETS + 2 * SWITCH_STEPS + DIR_RESETS));

    $display("pulses: %0d, %0d, %0d, %0d at the four sites, narrowest high %0.3f ns (%s)", site_pulses[0],
             site_pulses[1], site_pulses[2], site_pulses[3], ns(narrowest_ps[1]), narrowest_where[1]);
    $display("pulses: narrowest low %0.3f ns (%s)", ns(narrowest_ps[0]), narrowest_where[0]);
    for (int kind = 0; kind < 3; kind++)
      $display("pulses: %0d %s resets, in ten CLK_REF periods after the fall narrowest high %0.3f ns, low %0.3f ns, longest low %0.3f ns; %s",
               kind_resets[kind], kind_name(kind_t'(kind)), ns(near_narrowest_ps[kind][1]),
               ns(near_narrowest_ps[kind][0]), ns(near_longest_low_ps[kind]),
               kind == KIND_BUF ? $sformatf("CORE_CLK missed %0d CLK_REF rises", buf_misses) :
               $sformatf("last FCLK pulse at F%0d to F%0d, CORE_CLK on CLK_REF from E%0d to E%0d, %0.3f to %0.3f ns after the fall",
                         last_fast_least[kind], last_fast_most[kind], run_edge_least[kind], run_edge_most[kind],
                         ns(resume_least_ps[kind]), ns(resume_most_ps[kind])));
    if (fast_passed == 0)
      $display("pulses: FCLK pulses after the fall in no reset");
    else
      $display("pulses: FCLK pulses after the fall in %0d resets, the last beginning %0.3f to %0.3f ns after the fall",
               fast_passed, ns(last_fast_least_ps), ns(last_fast_most_ps));
    $display("pulses: %0d narrower than %0.4f ns, %0d unknown, %0d rises at no allowed edge; HOLD fell at most %0.3f ns after a release",
             narrow_pulses, nominal_period / 2.0, unknown_edges, away_edges, ns(hold_most_ps));
    $display("pulses: DIR resets over %0d FCLK and %0d CLK_REF phase bins of %0.3f ns, %0d empty; switches took up to %0.3f ns to DIR and %0.3f ns to BUF after the MODE write, and DIR held %0.3f ns or more before each fall",
             FAST_BINS, ref_bins, ns(BIN_PS), missing, ns(switch_most_ps[1]), ns(switch_most_ps[0]), ns(plan_slack_least_ps));

    narrowest = narrowest_ps[0] < narrowest_ps[1] ? narrowest_ps[0] : narrowest_ps[1];
    latest = resume_most_ps[KIND_DIR] > resume_most_ps[KIND_SWITCH] ? resume_most_ps[KIND_DIR] : resume_most_ps[KIND_SWITCH];
    if (errors == 0) begin
      $display("RESET PULSE PASS: %0d RST_N assertions (%0d in DIR, %0d in switches, %0d in BUF), narrowest pulse %0.3f ns, last FCLK pulse at F%0d and first CLK_REF pulse at E%0d in DIR, CORE_CLK on CLK_REF at most %0.3f ns (%0.2f periods) after the fall",
               resets, kind_resets[KIND_DIR], kind_resets[KIND_SWITCH], kind_resets[KIND_BUF], ns(narrowest),
               last_fast_most[KIND_DIR], run_edge_most[KIND_DIR], ns(latest), real'(latest) / ref_period_ps);
      $finish;
    end else begin
      $display("RESET PULSE FAIL: %0d errors, %0d pulses narrower than %0.4f ns in %0d RST_N assertions, narrowest high %0.3f ns (%s), narrowest low %0.3f ns (%s)",
               errors, narrow_pulses, nominal_period / 2.0, resets, ns(narrowest_ps[1]), narrowest_where[1],
               ns(narrowest_ps[0]), narrowest_where[0]);
      $fatal(1, "reset pulse check failed");
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $display("RESET PULSE FAIL: time-out after %0.0f us, %0d RST_N assertions, %0d errors (%s)", timeout_us, resets, errors,
             stage);
    $fatal(1, "time-out");
  end

endmodule
