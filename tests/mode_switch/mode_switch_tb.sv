`timescale 1ns/1ps

module mode_switch_tb;

  import fba_model_pkg::*;

  localparam bit [7:0] ADDR_MODE = 8'h01;
  localparam bit [7:0] ADDR_CMD = 8'h10;
  localparam bit [7:0] ADDR_SITE = 8'h80;
  localparam bit [7:0] CMD_READOUT = 8'h02;
  localparam int SWITCHES = 10;
  localparam int EARLY_ATTEMPTS = 8;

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
  string fault = "none";
  realtime nominal_period = 6.4516;
  realtime ref_period = 0.0;
  realtime fast_period = 10.0;
  realtime apb_period = 40.0;
  realtime timeout_us = 4000.0;
  bit clocks_on = 1'b0;

  // half the nominal CLK_REF period, and each phase of the applied clock is that rounded up to the picosecond
  realtime min_pulse = 0.0;
  realtime phase = 0.0;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // clocks, each with its own start phase
  initial begin : reference_clock
    realtime high;
    wait (clocks_on);
    high = phase;
    // a clock whose high phase is a picosecond short, which every site clock must show in BUF
    if (fault == "short_high")
      high = high - 0.001;
    #($urandom_range(100, 6000) / 1000.0);
    forever begin
      CLK_REF = 1'b1;
      #(high);
      CLK_REF = 1'b0;
      #(ref_period - high);
    end
  end

  initial begin : fail_clock
    wait (clocks_on);
    #($urandom_range(100, 9900) / 1000.0);
    forever begin
      FCLK = 1'b1;
      #(fast_period / 2.0);
      FCLK = 1'b0;
      #(fast_period / 2.0);
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #($urandom_range(100, 39900) / 1000.0);
    forever begin
      PCLK = 1'b1;
      #(apb_period / 2.0);
      PCLK = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // site clock pins
  wire [3:0] site_clock = {dut.u_site3.core_clk, dut.u_site2.core_clk, dut.u_site1.core_clk, dut.u_site0.core_clk};

  bit pulse_watch = 1'b0;
  bit switching = 1'b0;
  realtime narrowest [2] = '{1.0e9, 1.0e9};
  realtime narrowest_switching = 1.0e9;
  realtime longest_switching = 0.0;
  string narrowest_where = "none";
  int narrow_pulses = 0;
  int unknown_edges = 0;
  int site_pulses [4] = '{0, 0, 0, 0};

  // widths in whole picoseconds, so that the sums of real delays do not decide a comparison
  for (genvar site = 0; site < 4; site++) begin : g_watch
    realtime last_edge = 0.0;
    bit seen = 1'b0;

    always @(site_clock[site]) begin
      realtime width;
      bit level;
      if (pulse_watch) begin
        if ($isunknown(site_clock[site])) begin
          unknown_edges++;
          if (unknown_edges <= 5)
            fail($sformatf("u_site%0d core_clk is %b", site, site_clock[site]));
          seen = 1'b0;
        end else begin
          width = $rtoi(($realtime - last_edge) * 1000.0 + 0.5) / 1000.0;
          level = !site_clock[site];
          if (seen) begin
            site_pulses[site]++;
            if (width < narrowest[level]) begin
              narrowest[level] = width;
              if (width < narrowest[!level])
                narrowest_where = $sformatf("u_site%0d, %s, ending at %0.3f ns", site, level ? "high" : "low", $realtime);
            end
            if (switching && width < narrowest_switching)
              narrowest_switching = width;
            if (switching && width > longest_switching)
              longest_switching = width;
            if (width < min_pulse) begin
              narrow_pulses++;
              if (narrow_pulses <= 5)
                fail($sformatf("u_site%0d core_clk %s pulse of %0.3f ns", site, level ? "high" : "low", width));
            end
          end
          seen = 1'b1;
          last_edge = $realtime;
        end
      end
    end
  end

  // reference model, fed from the pins
  chip_model model;
  bit model_live = 1'b0;
  event fclk_tick;

  always @(posedge FCLK) begin : capture
    if (model_live)
      void'(model.capture(FAIL_V, FAIL_D, 1'b0));
    -> fclk_tick;
  end

  // tester: HOLD is sampled at RCLK rising edges
  typedef struct {
    bit [3:0] mask;
    bit [12:0] start;
    bit [12:0] step;
    int beats;
    int density;
  } burst_t;

  burst_t bursts [$];
  bit hold_sampled = 1'b1;
  int hold_credit = 0;
  bit worst_reaction = 1'b0;
  bit ignore_hold = 1'b0;

  // the next burst waits for HOLD at the pin and starts before the tester has sampled it
  bit early_start = 1'b0;
  bit early_started = 1'b0;
  int early_beats_after = 0;
  int early_beats_before = 0;
  int early_most_before = 0;
  int early_bursts = 0;
  int early_worst_after = 0;
  int early_misses = 0;

  bit in_burst = 1'b0;
  int position = 0;
  burst_t current;
  int beats_left = 0;
  bit [12:0] address = '0;
  int gap = 0;
  int pauses = 0;
  int beats_sent = 0;

  always @(posedge RCLK) begin : hold_sample
    bit previous;
    previous = hold_sampled;
    hold_sampled = (HOLD !== 1'b0);
    if (hold_sampled && !previous)
      hold_credit = worst_reaction ? 4 : $urandom_range(0, 4);
  end

  function automatic bit tester_idle();
    return !in_burst && bursts.size() == 0;
  endfunction

  function automatic bit [15:0] data_beat(bit [3:0] mask, int density);
    bit [15:0] data;
    data = 16'($urandom());
    for (int site = 0; site < SITES; site++)
      if ($urandom_range(0, 99) >= density)
        data[4*site +: 4] = 4'h0;
    return data;
  endfunction

  function automatic void tester_step(output bit valid, output bit [15:0] data);
    bit allowed;
    valid = 1'b0;
    data = 16'($urandom());

    allowed = !hold_sampled || ignore_hold;
    if (hold_sampled && hold_credit > 0) begin
      allowed = 1'b1;
      hold_credit--;
    end

    if (!in_burst) begin
      if (gap > 0) begin
        gap--;
        return;
      end
      if (bursts.size() == 0)
        return;
      if (early_start) begin
        if (HOLD !== 1'b1 || hold_sampled)
          return;
        early_start = 1'b0;
        early_started = 1'b1;
        early_beats_after = 0;
        early_beats_before = 0;
        early_bursts++;
      end
      current = bursts.pop_front();
      beats_left = current.beats;
      address = current.start;
      position = 0;
      in_burst = 1'b1;
    end

    if (!allowed) begin
      if (position != 0)
        pauses++;
      position = 0;
      early_started = 1'b0;
      return;
    end

    valid = 1'b1;
    beats_sent++;
    if (early_started && hold_sampled)
      early_beats_after++;
    if (early_started && !hold_sampled)
      early_beats_before++;
    if (position == 0) begin
      data = {3'b000, address};
      position = 1;
    end else if (position == 1) begin
      data = {current.mask, current.step[11:0]};
      position = 2;
    end else begin
      data = data_beat(current.mask, current.density);
      address = address + current.step;
      beats_left--;
      if (beats_left == 0) begin
        in_burst = 1'b0;
        gap = $urandom_range(1, 4);
      end
    end
  endfunction

  always @(posedge FCLK) begin : tester
    bit valid;
    bit [15:0] data;
    tester_step(valid, data);
    #($urandom_range(1000, 4500) / 1000.0);
    FAIL_V = valid;
    FAIL_D = data;
  end

  // background traffic
  bit traffic_on = 1'b0;

  function automatic bit [12:0] random_step();
    case ($urandom_range(0, 7))
      0: return 13'd0;
      1: return 13'd1;
      2: return 13'd8;
      3: return 13'd32;
      4: return -13'sd32;
      5: return 13'd9;
      default: begin
        bit [11:0] raw;
        raw = 12'($urandom());
        return {raw[11], raw};
      end
    endcase
  endfunction

  function automatic burst_t random_burst(int beats);
    burst_t burst;
    burst.mask = 4'($urandom_range(1, 15));
    burst.start = 13'($urandom());
    burst.step = random_step();
    burst.beats = beats;
    burst.density = $urandom_range(20, 90);
    return burst;
  endfunction

  initial begin : traffic
    forever begin
      @(fclk_tick);
      if (traffic_on && bursts.size() < 2)
        bursts.push_back(random_burst($urandom_range(4, 120)));
    end
  end

  // APB master, which samples the slave half a PCLK cycle before the rising edge
  task automatic apb_access(input bit write, input bit [7:0] address_value, input bit [7:0] wdata,
                            output bit [7:0] rdata);
    bit ready;
    bit error;
    int waits;
    @(posedge PCLK);
    #(apb_period / 8.0);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address_value;
    PWDATA = wdata;
    @(posedge PCLK);
    #(apb_period / 8.0);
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
        fail($sformatf("APB access to 0x%02h never completed", address_value));
        break;
      end
    end
    if (error)
      fail($sformatf("APB access to 0x%02h ended with PSLVERR", address_value));
    #(apb_period / 8.0);
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  task automatic apb_write(bit [7:0] address_value, bit [7:0] data);
    bit [7:0] unused;
    apb_access(1'b1, address_value, data, unused);
  endtask

  task automatic apb_read(bit [7:0] address_value, output bit [7:0] data);
    apb_access(1'b0, address_value, 8'h00, data);
  endtask

  task automatic site_write(int site, bit [4:0] offset, bit [7:0] data);
    apb_write(ADDR_SITE + 8'(32 * site) + 8'(offset), data);
    model.site[site].write_register(offset, data);
  endtask

  // waits
  task automatic wait_hold_low(realtime limit, string label);
    realtime begun;
    begun = $realtime;
    while (hold_sampled) begin
      @(posedge RCLK);
      if ($realtime - begun > limit) begin
        fail($sformatf("%s: HOLD still high after %0.0f ns", label, limit));
        return;
      end
    end
  endtask

  task automatic wait_tester_idle();
    while (!tester_idle())
      @(fclk_tick);
    repeat (8) @(fclk_tick);
  endtask

  task automatic switch_mode(bit dir, string label);
    bit [7:0] value;
    switching = 1'b1;
    apb_write(ADDR_MODE, 8'(dir));
    for (int i = 0; ; i++) begin
      apb_read(ADDR_MODE, value);
      if (value[2:0] == {1'b0, dir, dir})
        break;
      if (i > 400) begin
        fail($sformatf("%s: MODE stuck at 0x%02h", label, value));
        break;
      end
    end
    switching = 1'b0;
  endtask

  // readout
  byte unsigned received [$];
  bit collecting = 1'b0;

  always @(posedge RCLK)
    if (collecting && RD_V === 1'b1) begin
      if ($isunknown(RD_D))
        fail($sformatf("readout byte %0d is %b", received.size(), RD_D));
      received.push_back(RD_D);
    end

  task automatic readout_compare();
    byte unsigned expected [$];
    int mismatches;
    collecting = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    while (!hold_sampled)
      @(posedge RCLK);
    wait_hold_low(600000.0, "readout");
    collecting = 1'b0;
    model.stream(expected);
    mismatches = 0;
    for (int i = 0; i < received.size() && i < expected.size(); i++)
      if (received[i] != expected[i]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("readout byte %0d (site %0d, offset %0d) is 0x%02h, model 0x%02h", i, i / SITE_BYTES,
                         i % SITE_BYTES, received[i], expected[i]));
      end
    if (received.size() != expected.size())
      fail($sformatf("readout has %0d bytes, model %0d", received.size(), expected.size()));
    $display("readout: %0d bytes, %0d differ from the model", received.size(), mismatches);
  endtask

  initial begin : main
    bit dir;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("period_ns=%f", nominal_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (!(nominal_period > 1.0)) begin
      $display("MODE SWITCH FAIL: CLK_REF period %0.4f ns", nominal_period);
      $fatal(1, "bad period");
    end
    min_pulse = nominal_period / 2.0;
    phase = $ceil(nominal_period * 500.0) / 1000.0;
    ref_period = 2.0 * phase;
    void'($urandom(seed));
    $display("mode_switch: seed %0d, CLK_REF %0.4f ns nominal, %0.3f ns applied, fault %s", seed, nominal_period, ref_period,
             fault);
    model = new();
    clocks_on = 1'b1;

    // resets
    #(200.0);
    pulse_watch = 1'b1;
    #(100.0);
    PRESETn = 1'b1;
    #($urandom_range(1, 20) + 0.5);
    RST_N = 1'b1;
    while (!hold_sampled)
      @(posedge RCLK);
    wait_hold_low(20000.0, "reset");
    model_live = 1'b1;

    // spares and maps
    for (int site = 0; site < SITES; site++) begin
      site_write(site, SITE_SPARE_ROWS, 8'($urandom_range(4, 40)));
      site_write(site, SITE_SPARE_COLS, 8'($urandom_range(4, 40)));
    end
    site_write(1, SITE_XOR_LO, 8'($urandom()));
    site_write(2, 5'd3, 8'd7);
    site_write(2, 5'd7, 8'd3);

    // switches under traffic, five of them against a burst that starts just before the tester samples HOLD
    traffic_on = 1'b1;
    if (fault == "ignore_hold")
      ignore_hold = 1'b1;
    dir = 1'b0;
    for (int i = 0; i < SWITCHES; i++) begin
      #($urandom_range(1000, 3000));
      dir = !dir;
      if (i % 4 == 1 || i % 4 == 2) begin
        traffic_on = 1'b0;
        wait_tester_idle();
        wait_hold_low(20000.0, "before the early burst");
        // HOLD reaches the tester's sample 1.5 core cycles after the pin, so an FCLK edge can miss that window: a missed
        // burst is dropped, and the switch is undone and tried again
        for (int attempt = 0; attempt < EARLY_ATTEMPTS; attempt++) begin
          bursts.push_back(random_burst(24));
          early_start = 1'b1;
          early_started = 1'b0;
          worst_reaction = 1'b1;
          switch_mode(dir, $sformatf("switch %0d", i));
          worst_reaction = 1'b0;
          if (!early_start || attempt == EARLY_ATTEMPTS - 1)
            break;
          early_start = 1'b0;
          bursts.delete();
          early_misses++;
          switch_mode(!dir, $sformatf("switch %0d undone", i));
          wait_hold_low(20000.0, "before the early burst");
        end
        if (early_beats_after > early_worst_after)
          early_worst_after = early_beats_after;
        if (early_beats_before > early_most_before)
          early_most_before = early_beats_before;
        if (early_start)
          fail($sformatf("switch %0d: the early burst never started", i));
        else if (early_beats_before < 1 || early_beats_after != 4)
          fail($sformatf("switch %0d: the early burst sent %0d beats before HOLD was sampled and %0d after, not 1 or more and 4",
                         i, early_beats_before, early_beats_after));
        worst_reaction = 1'b0;
        early_started = 1'b0;
        traffic_on = 1'b1;
      end else begin
        worst_reaction = 1'b1;
        switch_mode(dir, $sformatf("switch %0d", i));
        worst_reaction = 1'b0;
      end
      $display("switch %0d to %s done at %0.1f us", i, dir ? "DIR" : "BUF", $realtime / 1000.0);
    end
    traffic_on = 1'b0;
    wait_tester_idle();
    ignore_hold = 1'b0;
    wait_hold_low(20000.0, "after traffic");
    #(500.0);

    readout_compare();
    pulse_watch = 1'b0;

    $display("traffic: %0d beats, %0d data beats, %0d HOLD pauses; %0d early bursts (%0d missed the sample), at most %0d beats before HOLD was sampled and %0d after",
             beats_sent, model.data_beats, pauses, early_bursts, early_misses, early_most_before, early_worst_after);
    $display("pulses: %0d, %0d, %0d, %0d at the four sites, narrowest high %0.3f ns, low %0.3f ns (%s)",
             site_pulses[0], site_pulses[1], site_pulses[2], site_pulses[3], narrowest[1], narrowest[0], narrowest_where);
    $display("pulses: during the switches narrowest %0.3f ns, longest %0.3f ns; %0d narrower than %0.4f ns, %0d unknown",
             narrowest_switching, longest_switching, narrow_pulses, min_pulse, unknown_edges);
    if (early_bursts != 5)
      fail($sformatf("%0d early bursts, expected 5", early_bursts));
    if (errors == 0 && narrow_pulses == 0 && unknown_edges == 0) begin
      $display("MODE SWITCH PASS");
      $finish;
    end else begin
      $display("MODE SWITCH FAIL: %0d errors", errors);
      $fatal(1, "mode switch check failed");
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $display("MODE SWITCH FAIL: time-out after %0.0f us", timeout_us);
    $fatal(1, "time-out");
  end

endmodule
