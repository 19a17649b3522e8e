`timescale 1ns/1ps

module mode_reset_tb;

  localparam bit [7:0] ADDR_MODE = 8'h01;
  localparam bit [7:0] MODE_REST = 8'h00;
  localparam bit [7:0] MODE_DIR = 8'h03;
  localparam longint APB_PERIOD_PS = 40000;
  localparam longint FAST_PERIOD_PS = 10000;
  localparam realtime DRIVE = 5.0;
  localparam realtime SWEEP_SPAN = 400.0;
  localparam realtime QUIET = 2000.0;
  localparam realtime SETTLE_LIMIT = 10000.0;
  localparam int WAIT_LIMIT = 250;
  localparam int ENTRY_EDGES = 8;
  localparam int EXIT_EDGES = 3;
  localparam int RETAKE_EDGES = 3;
  localparam int PENDING_EDGES = 3;
  localparam int STATUS_EDGES = 2;
  localparam int LENGTHS = 3;
  localparam realtime RST_N_LENGTH [LENGTHS] = '{100.0, 131.0, 1000.0};
  localparam realtime SWEEP_STEP [LENGTHS] = '{2.5, 7.5, 7.5};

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
  realtime ref_period = 6.451;
  realtime timeout_us = 3000.0;
  bit verbose = 1'b0;
  bit strict_status = 1'b0;
  bit clocks_on = 1'b0;

  int errors = 0;
  int case_errors = 0;
  string first_fault = "";
  string case_label = "power-up";

  function automatic void fail(string what);
    errors++;
    case_errors++;
    if (first_fault == "")
      first_fault = $sformatf("%s: %s", case_label, what);
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, case_label, what);
  endfunction

  function automatic longint ps(realtime at);
    return longint'($floor(at * 1000.0 + 0.5));
  endfunction

  function automatic realtime ns(longint at_ps);
    return at_ps / 1000.0;
  endfunction

  // clocks
  // every phase is a whole number of picoseconds, so that the edges can be worked out from the first one
  longint ref_high_ps;
  longint ref_period_ps;
  longint ref_origin_ps = -1;
  longint fast_origin_ps = -1;
  longint pclk_origin_ps = -1;

  initial begin : reference_clock
    wait (clocks_on);
    #(ns($urandom_range(100, 6000)));
    ref_origin_ps = ps($realtime);
    forever begin
      CLK_REF = 1'b1;
      #(ns(ref_high_ps));
      CLK_REF = 1'b0;
      #(ns(ref_period_ps - ref_high_ps));
    end
  end

  initial begin : fail_clock
    wait (clocks_on);
    #(ns($urandom_range(100, 9900)));
    fast_origin_ps = ps($realtime);
    forever begin
      FCLK = 1'b1;
      #(ns(FAST_PERIOD_PS / 2));
      FCLK = 1'b0;
      #(ns(FAST_PERIOD_PS / 2));
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(ns($urandom_range(100, 39900)));
    pclk_origin_ps = ps($realtime);
    forever begin
      PCLK = 1'b1;
      #(ns(APB_PERIOD_PS / 2));
      PCLK = 1'b0;
      #(ns(APB_PERIOD_PS / 2));
    end
  end

  // the count-th rising edge after a time that is off the clock's edges
  function automatic realtime edge_after(longint origin_ps, longint period_ps, realtime at, int count);
    longint index;
    index = (ps(at) - origin_ps) / period_ps;
    return ns(origin_ps + (index + count) * period_ps);
  endfunction

  function automatic realtime ref_edge_after(realtime at, int count);
    return edge_after(ref_origin_ps, ref_period_ps, at, count);
  endfunction

  function automatic realtime pclk_edge_after(realtime at, int count);
    return edge_after(pclk_origin_ps, APB_PERIOD_PS, at, count);
  endfunction

  function automatic bit on_edge(longint origin_ps, longint period_ps);
    return (ps($realtime) - origin_ps) % period_ps == 0;
  endfunction

  // RST_N moves 13 ps off any rising clock edge, because an exact tie in a zero-delay run only tests the event order
  task automatic leave_clock_edges();
    while (on_edge(ref_origin_ps, ref_period_ps) || on_edge(pclk_origin_ps, APB_PERIOD_PS)
           || on_edge(fast_origin_ps, FAST_PERIOD_PS))
      #0.013;
  endtask

  // event records
  realtime request_rises [$];
  realtime request_falls [$];
  realtime acknowledge_rises [$];
  realtime reset_falls [$];
  realtime reset_rises [$];
  realtime busy_rises [$];
  realtime applied_rises [$];

  function automatic void clear_records();
    request_rises.delete();
    request_falls.delete();
    acknowledge_rises.delete();
    reset_falls.delete();
    reset_rises.delete();
    busy_rises.delete();
    applied_rises.delete();
  endfunction

  function automatic realtime first_after(realtime events [$], realtime from);
    foreach (events[i])
      if (events[i] > from)
        return events[i];
    return -1.0;
  endfunction

  function automatic int count_in(realtime events [$], realtime from, realtime to);
    int count;
    count = 0;
    foreach (events[i])
      if (events[i] > from && events[i] <= to)
        count++;
    return count;
  endfunction

  // handshake
  // every request must see exactly one acknowledge rise while it is high
  bit request_high = 1'b0;
  int acknowledges = 0;
  int requests = 0;
  int writes = 0;

  always @(dut.u_apb_bridge.mode_write_request_q)
    if (dut.u_apb_bridge.mode_write_request_q === 1'b1) begin
      request_rises.push_back($realtime);
      request_high = 1'b1;
      requests++;
      acknowledges = 0;
      if (dut.u_mode_ctrl.acknowledge_q !== 1'b0)
        fail("the request rose with mode_ctrl's acknowledge still high");
    end else if (dut.u_apb_bridge.mode_write_request_q === 1'b0 && request_high) begin
      request_falls.push_back($realtime);
      request_high = 1'b0;
      if (acknowledges != 1)
        fail($sformatf("mode_ctrl's acknowledge rose %0d times while the request was high", acknowledges));
    end else if (dut.u_apb_bridge.mode_write_request_q !== 1'b0 && PRESETn === 1'b1) begin
      fail("the request is unknown");
    end

  always @(dut.u_mode_ctrl.acknowledge_q)
    if (dut.u_mode_ctrl.acknowledge_q === 1'b1) begin
      acknowledge_rises.push_back($realtime);
      if (request_high)
        acknowledges++;
      else
        fail("mode_ctrl's acknowledge rose with the request low");
    end

  always @(dut.u_mode_ctrl.reset_n)
    if (dut.u_mode_ctrl.reset_n === 1'b0)
      reset_falls.push_back($realtime);
    else if (dut.u_mode_ctrl.reset_n === 1'b1)
      reset_rises.push_back($realtime);

  always @(posedge dut.switch_busy)
    if (dut.switch_busy === 1'b1)
      busy_rises.push_back($realtime);

  always @(posedge dut.applied_mode)
    if (dut.applied_mode === 1'b1)
      applied_rises.push_back($realtime);

  // APB master
  // called at a rising PCLK edge, it returns one drive delay after the edge that completes the transfer
  task automatic mode_access(input bit write, input bit [7:0] wdata, output bit [7:0] rdata, output realtime setup,
                             output realtime done, output bit completed);
    bit ready;
    int waits;
    if (write)
      writes++;
    #(DRIVE);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = ADDR_MODE;
    PWDATA = wdata;
    @(posedge PCLK);
    setup = $realtime;
    #(DRIVE);
    PENABLE = 1'b1;
    waits = 0;
    completed = 1'b0;
    rdata = '0;
    forever begin
      @(negedge PCLK);
      ready = (PREADY === 1'b1);
      if (ready) begin
        rdata = PRDATA;
        if (PSLVERR !== 1'b0)
          fail($sformatf("a MODE %s ended with PSLVERR", write ? "write" : "read"));
      end
      @(posedge PCLK);
      if (ready) begin
        completed = 1'b1;
        break;
      end
      if (++waits > WAIT_LIMIT) begin
        fail($sformatf("a MODE %s of 0x%02h never completed", write ? "write" : "read", wdata));
        break;
      end
    end
    done = $realtime;
    #(DRIVE);
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  task automatic mode_read(output bit [7:0] value, output realtime setup);
    realtime done;
    bit completed;
    @(posedge PCLK);
    mode_access(1'b0, 8'h00, value, setup, done, completed);
  endtask

  task automatic mode_write(bit [7:0] value);
    bit [7:0] unused;
    realtime setup;
    realtime done;
    bit completed;
    @(posedge PCLK);
    mode_access(1'b1, value, unused, setup, done, completed);
  endtask

  // at rest
  task automatic wait_mode(bit [7:0] expected, realtime limit, string what);
    bit [7:0] value;
    realtime setup;
    realtime begun;
    begun = $realtime;
    do begin
      mode_read(value, setup);
      if ($realtime - begun > limit) begin
        fail($sformatf("MODE still reads 0x%02h %0.0f ns after %s, 0x%02h expected", value, limit, what, expected));
        return;
      end
    end while (value !== expected);
  endtask

  task automatic wait_hold_low(realtime limit);
    realtime begun;
    begun = $realtime;
    while (HOLD !== 1'b0) begin
      @(posedge PCLK);
      if ($realtime - begun > limit) begin
        fail($sformatf("HOLD still high after %0.0f ns", limit));
        return;
      end
    end
  endtask

  task automatic back_to_rest();
    mode_write(8'h00);
    wait_mode(MODE_REST, SETTLE_LIMIT, "the write of BUF");
    wait_hold_low(SETTLE_LIMIT);
  endtask

  // figures
  int cases [LENGTHS];
  int switched [LENGTHS];
  int kept [LENGTHS];
  int taken_in_delay [LENGTHS];
  int waited [LENGTHS];
  realtime switched_least [LENGTHS];
  realtime switched_most [LENGTHS];
  realtime kept_least [LENGTHS];
  realtime kept_most [LENGTHS];
  realtime switched_lead [LENGTHS];
  realtime kept_lead [LENGTHS];
  realtime switch_slowest = 0.0;
  int late_writes = 0;
  int quiet_reads = 0;
  string failed_cases = "";
  int failed_count = 0;

  // reads of one case
  realtime read_setups [$];
  bit [7:0] read_values [$];

  // no switch for 2 us after the release
  // bit 2 can read 1 up to three PCLK cycles after the write completes, as after any MODE write. It can also read 1 up
  // to the second PCLK edge after mode_ctrl takes RST_N, while the busy level of a switch that RST_N cut crosses to PCLK,
  // and that edge can come after a 100 ns RST_N has ended. Those reads are counted, and fail only with +strict_status.
  int stale_reads = 0;
  realtime stale_latest = 0.0;
  string stale_case = "";

  function automatic void check_quiet(realtime entry, realtime released, realtime done);
    bit [7:0] first_value;
    realtime first_bad;
    realtime pending_until;
    realtime crossed;
    int reads;
    int bad;
    pending_until = done + PENDING_EDGES * ns(APB_PERIOD_PS) + 0.001;
    crossed = pclk_edge_after(entry, STATUS_EDGES) + 0.001;
    reads = 0;
    bad = 0;
    foreach (read_setups[i])
      if (read_setups[i] > released && read_setups[i] <= released + QUIET) begin
        reads++;
        if (read_values[i][1:0] === 2'b01 && read_values[i][2] === 1'b1 && read_setups[i] <= crossed
            && read_setups[i] > pending_until) begin
          stale_reads++;
          if (read_setups[i] - released > stale_latest) begin
            stale_latest = read_setups[i] - released;
            stale_case = case_label;
          end
          if (!strict_status)
            continue;
        end
        if (read_values[i][1:0] !== 2'b01 || (read_setups[i] > pending_until && read_values[i][2] !== 1'b0)) begin
          if (bad == 0) begin
            first_value = read_values[i];
            first_bad = read_setups[i] - released;
          end
          bad++;
        end
      end
    quiet_reads += reads;
    if (bad != 0)
      fail($sformatf("MODE reads 0x%02h %0.1f ns after the release, 0x01 expected, and %0d of %0d reads differ", first_value,
                     first_bad, bad, reads));
    if (count_in(busy_rises, entry, released + QUIET) != 0)
      fail($sformatf("a switch started %0.1f ns after the release for a request that mode_ctrl took before its reset",
                     first_after(busy_rises, entry) - released));
    if (count_in(applied_rises, entry, $realtime) != 0)
      fail($sformatf("the applied mode became DIR %0.1f ns after the release", first_after(applied_rises, entry) - released));
  endfunction

  // the switch to DIR after the release
  task automatic watch_switch(realtime exit, realtime released);
    bit [7:0] value;
    realtime setup;
    realtime took;
    do begin
      mode_read(value, setup);
      if ($realtime - released > SETTLE_LIMIT) begin
        fail($sformatf("MODE still reads 0x%02h %0.0f ns after the release, 0x%02h expected", value, SETTLE_LIMIT,
                       MODE_DIR));
        return;
      end
    end while (value !== MODE_DIR);
    took = first_after(applied_rises, exit) - released;
    if (first_after(busy_rises, exit) < 0.0 || took < 0.0)
      fail("MODE reads DIR with no switch seen after mode_ctrl left reset");
    if (took > switch_slowest)
      switch_slowest = took;
  endtask

  // the write of DIR, with RST_N falling the given time after the PCLK edge that starts its setup phase
  task automatic sweep_case(int length_index, realtime offset, output bit completed, output bit checked,
                            output bit expect_dir);
    realtime length;
    realtime begun;
    realtime fall;
    realtime released;
    realtime setup;
    realtime done;
    realtime read_setup;
    realtime request_rise;
    realtime request_fall;
    realtime acknowledged;
    realtime entry;
    realtime exit;
    realtime lag;
    bit [7:0] unused;
    bit [7:0] value;

    length = RST_N_LENGTH[length_index];
    checked = 1'b0;
    expect_dir = 1'b0;
    clear_records();
    @(posedge PCLK);
    begun = $realtime;
    read_setups.delete();
    read_values.delete();
    released = -1.0;
    fork
      begin
        #(offset);
        leave_clock_edges();
        RST_N = 1'b0;
        fall = $realtime;
        #(length);
        leave_clock_edges();
        RST_N = 1'b1;
        released = $realtime;
      end
      begin
        mode_access(1'b1, 8'h01, unused, setup, done, completed);
        while (completed && (released < 0.0 || $realtime < released + QUIET)) begin
          mode_read(value, read_setup);
          read_setups.push_back(read_setup);
          read_values.push_back(value);
        end
      end
    join
    if (!completed)
      return;
    foreach (read_values[i])
      if (read_values[i][0] !== 1'b1) begin
        fail($sformatf("MODE reads 0x%02h %0.1f ns after the write of DIR completed, request 1 expected", read_values[i],
                       read_setups[i] - done));
        break;
      end
    if ($realtime < ref_edge_after(released, EXIT_EDGES) + 0.001)
      #(ref_edge_after(released, EXIT_EDGES) + 0.001 - $realtime);

    // mode_ctrl's reset
    entry = first_after(reset_falls, fall);
    exit = first_after(reset_rises, fall);
    if (entry < 0.0 || exit < entry) begin
      fail("mode_ctrl did not go through a reset");
      return;
    end
    if (ps(entry) != ps(ref_edge_after(fall, ENTRY_EDGES)))
      fail($sformatf("mode_ctrl took RST_N %0.3f ns after its fall, at the eighth CLK_REF edge (%0.3f ns) expected",
                     entry - fall, ref_edge_after(fall, ENTRY_EDGES) - fall));
    if (ps(exit) != ps(ref_edge_after(released, EXIT_EDGES)))
      fail($sformatf("mode_ctrl left reset %0.3f ns after the release, at the third CLK_REF edge (%0.3f ns) expected",
                     exit - released, ref_edge_after(released, EXIT_EDGES) - released));
    if (count_in(reset_falls, fall, $realtime) != 1 || count_in(reset_rises, fall, $realtime) != 1)
      fail($sformatf("mode_ctrl's reset fell %0d and rose %0d times for one RST_N", count_in(reset_falls, fall, $realtime),
                     count_in(reset_rises, fall, $realtime)));

    // the handshake of the write
    request_rise = first_after(request_rises, begun);
    request_fall = first_after(request_falls, request_rise);
    acknowledged = first_after(acknowledge_rises, request_rise);
    if (request_rise < 0.0 || request_fall < 0.0 || acknowledged < 0.0 || acknowledged > request_fall) begin
      fail("the write completed without a whole handshake");
      return;
    end
    if (count_in(request_rises, begun, $realtime) != 1)
      fail($sformatf("the write raised its request %0d times", count_in(request_rises, begun, $realtime)));

    // a request that waited through mode_ctrl's reset is taken as it leaves reset, at most a synchronizer later
    expect_dir = acknowledged > exit;
    if (expect_dir && request_rise < entry) begin
      waited[length_index]++;
      lag = acknowledged - exit;
      if (lag > ns(RETAKE_EDGES * ref_period_ps) + 0.001)
        fail($sformatf("the waiting request was taken %0.3f ns after mode_ctrl left reset", lag));
    end
    if (acknowledged > fall && acknowledged <= entry && request_fall > exit)
      taken_in_delay[length_index]++;

    // the outcome after the release
    if (expect_dir)
      watch_switch(exit, released);
    else
      check_quiet(entry, released, done);
    if (!expect_dir && done > released)
      late_writes++;
    checked = 1'b1;

    if (verbose || case_errors != 0)
      $display("case: %s: request +%0.1f to +%0.1f, acknowledge +%0.1f, mode_ctrl in reset +%0.1f to +%0.1f, done +%0.1f, %s",
               case_label, request_rise - begun, request_fall - begun, acknowledged - begun, entry - begun, exit - begun,
               done - begun, expect_dir ? "switch to DIR" : "no switch");
    if (expect_dir && (switched[length_index] == 0 || request_rise - fall < switched_lead[length_index]))
      switched_lead[length_index] = request_rise - fall;
    if (!expect_dir && (kept[length_index] == 0 || request_rise - fall > kept_lead[length_index]))
      kept_lead[length_index] = request_rise - fall;
  endtask

  task automatic run_case(int length_index, realtime offset);
    bit completed;
    bit checked;
    bit expect_dir;
    case_label = $sformatf("RST_N of %0.0f ns at +%0.1f ns", RST_N_LENGTH[length_index], offset);
    case_errors = 0;
    sweep_case(length_index, offset, completed, checked, expect_dir);
    if (completed)
      back_to_rest();

    if (checked) begin
      cases[length_index]++;
      if (expect_dir) begin
        if (switched[length_index] == 0 || offset < switched_least[length_index])
          switched_least[length_index] = offset;
        if (switched[length_index] == 0 || offset > switched_most[length_index])
          switched_most[length_index] = offset;
        switched[length_index]++;
      end else begin
        if (kept[length_index] == 0 || offset < kept_least[length_index])
          kept_least[length_index] = offset;
        if (kept[length_index] == 0 || offset > kept_most[length_index])
          kept_most[length_index] = offset;
        kept[length_index]++;
      end
    end
    if (case_errors != 0) begin
      failed_count++;
      if (failed_count <= 6)
        failed_cases = failed_cases == "" ? case_label : {failed_cases, "; ", case_label};
    end
  endtask

  initial begin : main
    int steps;
    int planned;
    int total;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    verbose = $test$plusargs("verbose");
    strict_status = $test$plusargs("strict_status");
    if (!$value$plusargs("period_ns=%f", ref_period) || !(ref_period > 1.0 && ref_period < 12.0)) begin
      $error("bad period");
      $display("MODE RESET FAIL: CLK_REF period %0.4f ns", ref_period);
      $finish;
    end
    ref_high_ps = longint'($floor(ref_period * 500.0));
    ref_period_ps = ps(ref_period);
    void'($urandom(seed));
    $display("mode_reset: seed %0d, CLK_REF %0.3f ns", seed, ns(ref_period_ps));
    clocks_on = 1'b1;

    // resets
    #(200.0);
    PRESETn = 1'b1;
    #($urandom_range(1, 20) + 0.5);
    RST_N = 1'b1;
    wait_hold_low(SETTLE_LIMIT);
    wait_mode(MODE_REST, SETTLE_LIMIT, "power-up");

    // sweeps
    planned = 0;
    for (int length_index = 0; length_index < LENGTHS; length_index++) begin
      steps = int'($floor(SWEEP_SPAN / SWEEP_STEP[length_index] + 0.5));
      for (int step = 0; step <= steps; step++) begin
        run_case(length_index, step * SWEEP_STEP[length_index]);
        planned++;
      end
    end

    // figures
    case_label = "summary";
    total = 0;
    for (int length_index = 0; length_index < LENGTHS; length_index++) begin
      total += cases[length_index];
      $display("mode reset: RST_N of %0.0f ns, %0d cases, switch to DIR in %0d (RST_N at +%0.1f to +%0.1f ns, falling %0.1f ns or more before the request), none in %0d (+%0.1f to +%0.1f ns, at most %0.1f ns before the request), %0d taken between the RST_N fall and mode_ctrl's reset with the request still high after it, %0d waited through the reset",
               RST_N_LENGTH[length_index], cases[length_index], switched[length_index], switched_least[length_index],
               switched_most[length_index], switched_lead[length_index], kept[length_index], kept_least[length_index],
               kept_most[length_index], kept_lead[length_index], taken_in_delay[length_index], waited[length_index]);
      if (switched[length_index] == 0 || kept[length_index] == 0)
        fail($sformatf("RST_N of %0.0f ns: %0d cases with a switch and %0d without, both outcomes expected",
                       RST_N_LENGTH[length_index], switched[length_index], kept[length_index]));
    end
    if (stale_reads == 0)
      $display("mode reset: no read after a release showed the busy level of a switch that RST_N cut");
    else
      $display("mode reset: %0d reads set up after a release read busy from a switch that RST_N cut, the latest %0.1f ns after it (%s)",
               stale_reads, stale_latest, stale_case);
    $display("mode reset: %0d writes completed after the release with their value lost to mode_ctrl's reset, MODE then reading 0x01",
             late_writes);
    if (taken_in_delay[0] == 0)
      fail("no request was taken between the fall of a 100 ns RST_N and mode_ctrl's reset and held past it");
    if (total != planned)
      fail($sformatf("%0d of the %0d cases were checked", total, planned));
    if (requests != writes)
      fail($sformatf("%0d requests for %0d MODE writes", requests, writes));

    if (errors == 0) begin
      $display("MODE RESET PASS: %0d cases, %0d with a switch to DIR after RST_N (100 ns RST_N at +%0.1f to +%0.1f ns), %0d with none, %0d requests taken once each, %0d quiet reads, slowest switch %0.1f ns after the release",
               total, switched[0] + switched[1] + switched[2], switched_least[0], switched_most[0], kept[0] + kept[1] + kept[2],
               requests, quiet_reads, switch_slowest);
    end else begin
      $error("mode reset check failed");
      $display("MODE RESET FAIL: %0d errors in %0d cases (%s), the first %s", errors, failed_count, failed_cases,
               first_fault);
    end
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $error("time-out");
    $display("MODE RESET FAIL: time-out after %0.0f us, %0d errors (%s)", timeout_us, errors, case_label);
    $finish;
  end

endmodule
