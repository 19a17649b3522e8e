`timescale 1ns/1ps

module soft_reset_tb;

  localparam realtime APB_PERIOD = 40.0;
  localparam realtime AT_EDGE = 0.01;
  localparam realtime RST_N_SHORT = 100.0;
  localparam realtime RST_N_LONG = 400.0;
  localparam bit [7:0] ADDRESS_SOFT_RESET = 8'h02;
  localparam bit [7:0] ADDRESS_CORE_STATUS = 8'h11;
  localparam bit [7:0] ADDRESS_SPARE_ROWS = 8'hB0;
  localparam bit [7:0] ADDRESS_SELECT = 8'hC3;
  localparam bit [7:0] RESET_SPARE_ROWS = 8'h00;
  localparam bit [7:0] RESET_SELECT = 8'h03;
  localparam bit [7:0] STATUS_SWEEP = 8'h09;
  localparam bit [7:0] STATUS_IDLE = 8'h00;
  localparam int SOFT_CYCLES = 32;
  localparam int TIMER_CLEAR_EDGE = 3;
  localparam int RELEASE_DONE_EDGE = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int HOLD_CYCLES = 300;
  localparam int QUIET_EDGES = 40;
  localparam int SETUP_EDGES = 4;
  localparam int CORE_WAITS_IN_SOFT_RESET = 37;
  localparam int CORE_WAITS_AFTER_SOFT_RESET = 5;
  localparam int DELAYS = 10;
  localparam realtime RELEASE_DELAY [DELAYS] = '{10.0, 25.0, 45.0, 70.0, 130.0, 260.0, 410.0, 600.0, 830.0, 1000.0};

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
  realtime timeout_us = 1000.0;
  bit clocks_on = 1'b0;

  int errors = 0;
  string first_fault = "";
  string case_label = "power-up";

  function automatic void fail(string what);
    errors++;
    if (first_fault == "")
      first_fault = $sformatf("at %0.3f ns: %s: %s", $realtime, case_label, what);
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s: %s", $realtime, case_label, what);
  endfunction

  // clocks
  // FCLK runs throughout, so that HOLD never waits for the FIFO's write side
  initial begin : reference_clock
    realtime high;
    wait (clocks_on);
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
    wait (clocks_on);
    #($urandom_range(100, 9900) / 1000.0);
    forever begin
      FCLK = 1'b1;
      #(5.0);
      FCLK = 1'b0;
      #(5.0);
    end
  end

  realtime pclk_origin = -1.0;

  initial begin : apb_clock
    wait (clocks_on);
    #($urandom_range(100, 39900) / 1000.0);
    pclk_origin = $realtime;
    forever begin
      PCLK = 1'b1;
      #(APB_PERIOD / 2.0);
      PCLK = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // edge numbers
  // a time between edges takes the number of the edge before it
  function automatic int edge_number(realtime at);
    return $rtoi($floor((at - pclk_origin) / APB_PERIOD + 0.0001));
  endfunction

  function automatic realtime edge_time(int number);
    return pclk_origin + number * APB_PERIOD;
  endfunction

  function automatic bit on_edge(realtime at, int number);
    return at > edge_time(number) - AT_EDGE && at < edge_time(number) + AT_EDGE;
  endfunction

  function automatic string relative(realtime at, int reference);
    if (on_edge(at, edge_number(at)))
      return $sformatf("edge %0d", edge_number(at) - reference);
    return $sformatf("%0.1f ns after edge %0d", at - edge_time(edge_number(at)), edge_number(at) - reference);
  endfunction

  function automatic real core_cycles(realtime length);
    return length / ref_period;
  endfunction

  // event records
  realtime timer_rises [$];
  realtime timer_falls [$];
  realtime core_falls [$];
  realtime core_rises [$];
  realtime hold_rises [$];
  realtime hold_falls [$];

  always @(dut.soft_reset_active)
    if (dut.soft_reset_active === 1'b1)
      timer_rises.push_back($realtime);
    else if (dut.soft_reset_active === 1'b0)
      timer_falls.push_back($realtime);

  always @(dut.core_reset_source_n)
    if (dut.core_reset_source_n === 1'b1)
      core_rises.push_back($realtime);
    else if (dut.core_reset_source_n === 1'b0)
      core_falls.push_back($realtime);

  always @(HOLD)
    if (HOLD === 1'b1)
      hold_rises.push_back($realtime);
    else if (HOLD === 1'b0)
      hold_falls.push_back($realtime);

  function automatic int count_in(realtime events [$], realtime from, realtime to);
    int count;
    count = 0;
    foreach (events[i])
      if (events[i] >= from && events[i] <= to)
        count++;
    return count;
  endfunction

  function automatic realtime first_in(realtime events [$], realtime from, realtime to);
    foreach (events[i])
      if (events[i] >= from && events[i] <= to)
        return events[i];
    return -1.0;
  endfunction

  function automatic bit hold_high_at(realtime at);
    realtime risen;
    realtime fallen;
    risen = -1.0;
    fallen = -1.0;
    foreach (hold_rises[i])
      if (hold_rises[i] <= at)
        risen = hold_rises[i];
    foreach (hold_falls[i])
      if (hold_falls[i] <= at)
        fallen = hold_falls[i];
    return risen > fallen;
  endfunction

  // core reset pulses while RST_N is high, closed by their rise or cut by RST_N
  typedef struct {
    realtime fall;
    realtime rise;
    bit cut;
  } pulse_t;

  pulse_t pulses [$];
  bit pulse_open = 1'b0;
  realtime pulse_fall = 0.0;
  realtime shortest_pulse = 1.0e9;
  realtime longest_pulse = 0.0;

  always @(negedge dut.core_reset_source_n)
    if (RST_N === 1'b1 && dut.core_reset_source_n === 1'b0) begin
      pulse_open = 1'b1;
      pulse_fall = $realtime;
    end

  always @(posedge dut.core_reset_source_n)
    if (pulse_open) begin
      realtime width;
      pulse_open = 1'b0;
      width = $realtime - pulse_fall;
      pulses.push_back('{pulse_fall, $realtime, 1'b0});
      if (width < shortest_pulse)
        shortest_pulse = width;
      if (width > longest_pulse)
        longest_pulse = width;
      if (width < SOFT_CYCLES * APB_PERIOD - AT_EDGE || width > SOFT_CYCLES * APB_PERIOD + AT_EDGE)
        fail($sformatf("a core reset pulse of %0.3f ns (%0.2f PCLK cycles)", width, width / APB_PERIOD));
    end

  always @(negedge RST_N)
    if (pulse_open) begin
      pulse_open = 1'b0;
      pulses.push_back('{pulse_fall, $realtime, 1'b1});
    end

  // APB master
  // called at a rising PCLK edge, the setup phase is sampled at the next edge, and the task returns at the edge that
  // completes the transfer with PSEL still high, so that a further call follows back to back
  realtime drive = 5.0;

  task automatic apb_transfer(input bit write, input bit [7:0] address, input bit [7:0] wdata, output bit [7:0] rdata,
                              output int setup, output int done);
    bit ready;
    bit error;
    int waits;
    #(drive);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address;
    PWDATA = wdata;
    @(posedge PCLK);
    setup = edge_number($realtime);
    #(drive);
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
    done = edge_number($realtime);
    if (error)
      fail($sformatf("APB access to 0x%02h ended with PSLVERR", address));
  endtask

  task automatic apb_idle();
    #(drive);
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  task automatic apb_write(bit [7:0] address, bit [7:0] data);
    bit [7:0] unused;
    int setup;
    int done;
    @(posedge PCLK);
    apb_transfer(1'b1, address, data, unused, setup, done);
    apb_idle();
  endtask

  task automatic expect_read(bit [7:0] address, bit [7:0] expected, string name);
    bit [7:0] value;
    int setup;
    int done;
    @(posedge PCLK);
    apb_transfer(1'b0, address, 8'h00, value, setup, done);
    apb_idle();
    if (value !== expected)
      fail($sformatf("%s reads 0x%02h, 0x%02h expected", name, value, expected));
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

  // SOFT_RESET reads back to back
  typedef struct {
    int setup;
    bit [7:0] value;
  } read_t;

  read_t reads [$];

  task automatic soft_reads(int count);
    bit [7:0] value;
    int setup;
    int done;
    for (int read = 0; read < count; read++) begin
      apb_transfer(1'b0, ADDRESS_SOFT_RESET, 8'h00, value, setup, done);
      reads.push_back('{setup, value});
      if (done != setup + 1)
        fail($sformatf("a SOFT_RESET read had %0d wait states", done - setup - 1));
    end
  endtask

  // a read set up after the edge that starts the timer, up to the edge that stops it, gives 1
  function automatic string check_reads(int start, int finish, int reference);
    int ones;
    int zeros;
    int last_one;
    int first_zero;
    ones = 0;
    zeros = 0;
    last_one = 0;
    first_zero = 0;
    foreach (reads[i]) begin
      bit expected;
      expected = reads[i].setup > start && reads[i].setup <= finish;
      if (reads[i].value !== {7'd0, expected})
        fail($sformatf("SOFT_RESET reads 0x%02h with its setup phase at edge %0d, the timer from edge %0d to %0d",
                       reads[i].value, reads[i].setup - reference, start - reference, finish - reference));
      if (reads[i].value === 8'h01) begin
        ones++;
        last_one = reads[i].setup - reference;
      end else if (reads[i].value === 8'h00) begin
        if (zeros == 0)
          first_zero = reads[i].setup - reference;
        zeros++;
      end
    end
    if (ones == 0)
      return $sformatf("SOFT_RESET %0d reads of 0", zeros);
    if (zeros == 0)
      return $sformatf("SOFT_RESET 1 up to edge %0d", last_one);
    return $sformatf("SOFT_RESET 1 up to edge %0d, 0 from edge %0d", last_one, first_zero);
  endfunction

  function automatic string timer_seen(realtime from, realtime to, int reference, string letter);
    realtime seen;
    seen = first_in(timer_rises, from, to);
    if (seen < 0.0)
      return "no timer start";
    if (!on_edge(seen, edge_number(seen)))
      return $sformatf("timer started %0.1f ns after %s%0d", seen - edge_time(edge_number(seen)), letter,
                       edge_number(seen) - reference);
    return $sformatf("timer started at %s%0d", letter, edge_number(seen) - reference);
  endfunction

  // the timer starts at one edge in the window and stops at another
  function automatic void check_timer(int start, int finish, realtime from, realtime to, int reference);
    realtime seen;
    if (start == finish) begin
      if (count_in(timer_rises, from, to) != 0)
        fail($sformatf("the timer started at %s, no start expected", relative(first_in(timer_rises, from, to), reference)));
      return;
    end
    if (count_in(timer_rises, from, to) != 1)
      fail($sformatf("the timer started %0d times, once expected at edge %0d", count_in(timer_rises, from, to),
                     start - reference));
    seen = first_in(timer_rises, from, to);
    if (seen >= 0.0 && !on_edge(seen, start))
      fail($sformatf("the timer started at %s, edge %0d expected", relative(seen, reference), start - reference));
    seen = first_in(timer_falls, edge_time(start) + AT_EDGE, to);
    if (seen < 0.0)
      fail($sformatf("the timer did not stop, edge %0d expected", finish - reference));
    else if (!on_edge(seen, finish))
      fail($sformatf("the timer stopped at %s, edge %0d expected", relative(seen, reference), finish - reference));
  endfunction

  // a whole soft reset with RST_N high holds the core resets from its start edge for 32 cycles
  function automatic void check_core_pulse(int start, int reference);
    realtime fell;
    realtime rose;
    fell = first_in(core_falls, edge_time(start) - AT_EDGE, edge_time(start + SOFT_CYCLES) + AT_EDGE);
    rose = first_in(core_rises, edge_time(start) + AT_EDGE, edge_time(start + SOFT_CYCLES + QUIET_EDGES));
    if (fell < 0.0 || !on_edge(fell, start))
      fail($sformatf("the core resets did not assert at edge %0d", start - reference));
    if (rose < 0.0 || !on_edge(rose, start + SOFT_CYCLES))
      fail($sformatf("the core resets released at %s, edge %0d expected",
                     rose < 0.0 ? "no edge" : relative(rose, reference), start + SOFT_CYCLES - reference));
    if (count_in(core_falls, edge_time(start) + AT_EDGE, edge_time(start + SOFT_CYCLES + QUIET_EDGES)) != 0)
      fail($sformatf("the core resets asserted again within %0d edges of the soft reset", SOFT_CYCLES + QUIET_EDGES));
  endfunction

  // HOLD is high from high_from and falls after the sweep, at most 300 core cycles after the core resets release
  function automatic real check_hold(realtime high_from, realtime released);
    realtime fell;
    if (!hold_high_at(released))
      fail("HOLD low when the core resets released");
    if (count_in(hold_falls, high_from, released + SWEEP_CYCLES * ref_period) != 0)
      fail($sformatf("HOLD fell %0.1f core cycles after the release, within the sweep of %0d",
                     core_cycles(first_in(hold_falls, high_from, released + SWEEP_CYCLES * ref_period) - released),
                     SWEEP_CYCLES));
    fell = first_in(hold_falls, high_from, released + 2.0 * HOLD_CYCLES * ref_period);
    if (fell < 0.0 || fell > released + HOLD_CYCLES * ref_period)
      fail($sformatf("HOLD did not fall within %0d core cycles of the release", HOLD_CYCLES));
    return fell < 0.0 ? -1.0 : core_cycles(fell - released);
  endfunction

  // core access after the write
  function automatic void check_core_access(bit [7:0] value, int done, realtime released);
    if (edge_time(done) <= released + AT_EDGE)
      fail($sformatf("CORE_STATUS read completed %0.1f ns before the core resets released", released - edge_time(done)));
    if (value !== STATUS_SWEEP)
      fail($sformatf("CORE_STATUS reads 0x%02h after the soft reset, 0x%02h expected", value, STATUS_SWEEP));
  endfunction

  task automatic settle_reads();
    expect_read(ADDRESS_SOFT_RESET, 8'h00, "SOFT_RESET");
    expect_read(ADDRESS_CORE_STATUS, STATUS_IDLE, "CORE_STATUS");
  endtask

  int whole_runs = 0;
  int ended_runs = 0;
  int untimed_writes = 0;

  // a SOFT_RESET write of 1 at rest, with a core access, SOFT_RESET reads and a site read back to back after it
  task automatic at_rest(string label, bit behind_core, bit core_first, int gap, int read_count, bit site_read);
    bit [7:0] value;
    bit [7:0] core_value;
    bit [7:0] site_value;
    int setup;
    int done;
    int core_setup;
    int core_done;
    int site_setup;
    int site_done;
    int start;
    realtime begun;
    real fell;
    string read_figures;
    case_label = label;
    reads.delete();
    drive = $urandom_range(2000, 16000) / 1000.0;
    apb_write(ADDRESS_SPARE_ROWS, 8'h5A);
    apb_write(ADDRESS_SELECT, 8'h0A);
    expect_read(ADDRESS_SPARE_ROWS, 8'h5A, "site 1 SPARE_ROWS");
    expect_read(ADDRESS_SELECT, 8'h0A, "site 2 SEL_3");

    begun = $realtime;
    @(posedge PCLK);
    if (behind_core) begin
      apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, value, setup, done);
      if (value !== STATUS_IDLE)
        fail($sformatf("CORE_STATUS reads 0x%02h before the soft reset", value));
    end
    apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup, done);
    start = done;
    if (core_first)
      apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
    if (gap > 0) begin
      apb_idle();
      repeat (gap) @(posedge PCLK);
    end
    soft_reads(read_count);
    if (site_read)
      apb_transfer(1'b0, ADDRESS_SPARE_ROWS, 8'h00, site_value, site_setup, site_done);
    if (!core_first)
      apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
    apb_idle();
    wait_hold_low(20000.0);

    if (done != setup + 1)
      fail($sformatf("the SOFT_RESET write had %0d wait states", done - setup - 1));
    check_timer(start, start + SOFT_CYCLES, begun, edge_time(start + SOFT_CYCLES + QUIET_EDGES), start);
    check_core_pulse(start, start);
    read_figures = check_reads(start, start + SOFT_CYCLES, start);
    check_core_access(core_value, core_done, edge_time(start + SOFT_CYCLES));
    if (core_first && core_done - core_setup - 1 > CORE_WAITS_IN_SOFT_RESET)
      fail($sformatf("CORE_STATUS read set up at edge 1 of the soft reset had %0d wait states, at most %0d allowed",
                     core_done - core_setup - 1, CORE_WAITS_IN_SOFT_RESET));
    if (site_read) begin
      if (site_setup != start + gap + 2 * read_count + 1)
        fail($sformatf("the site read was set up at edge %0d of the soft reset", site_setup - start));
      if (edge_time(site_done) <= edge_time(start + SOFT_CYCLES) + AT_EDGE)
        fail("the site read completed while the soft reset ran");
      if (site_setup == start + SOFT_CYCLES + 1 && site_done - site_setup - 1 > CORE_WAITS_AFTER_SOFT_RESET)
        fail($sformatf("the first site read after the soft reset had %0d wait states, at most %0d allowed",
                       site_done - site_setup - 1, CORE_WAITS_AFTER_SOFT_RESET));
      if (site_value !== RESET_SPARE_ROWS)
        fail($sformatf("site 1 SPARE_ROWS reads 0x%02h in the first access after the soft reset", site_value));
    end
    fell = check_hold(edge_time(start), edge_time(start + SOFT_CYCLES));
    whole_runs++;
    if (site_read)
      $display("pulses: %s: write done at edge 0 with 0 wait states, site read set up at edge %0d of the soft reset with %0d wait states, reads 0x%02h, HOLD fell %0.1f core cycles after the end",
               label, site_setup - start, site_done - site_setup - 1, site_value, fell);
    else
      $display("pulses: %s: write done at edge 0 with %0d wait states, %s, CORE_STATUS 0x%02h set up at edge %0d with %0d wait states, HOLD fell %0.1f core cycles after the end",
               label, done - setup - 1, read_figures, core_value, core_setup - start, core_done - core_setup - 1, fell);

    expect_read(ADDRESS_SPARE_ROWS, RESET_SPARE_ROWS, "site 1 SPARE_ROWS");
    expect_read(ADDRESS_SELECT, RESET_SELECT, "site 2 SEL_3");
    settle_reads();
  endtask

  // writes of 1 while the soft reset runs, the last completing at the edge that stops the timer
  task automatic second_writes();
    bit [7:0] value;
    bit [7:0] core_value;
    int setup [3];
    int done [3];
    int core_setup;
    int core_done;
    int start;
    realtime begun;
    real fell;
    case_label = "writes while the soft reset runs";
    reads.delete();
    drive = $urandom_range(2000, 16000) / 1000.0;
    begun = $realtime;
    @(posedge PCLK);
    apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup[0], done[0]);
    start = done[0];
    apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup[1], done[1]);
    apb_idle();
    while (edge_number($realtime) < start + SOFT_CYCLES - 2)
      @(posedge PCLK);
    apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup[2], done[2]);
    soft_reads(2);
    apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
    apb_idle();
    wait_hold_low(20000.0);

    for (int i = 0; i < 3; i++)
      if (done[i] != setup[i] + 1)
        fail($sformatf("SOFT_RESET write %0d had %0d wait states", i + 1, done[i] - setup[i] - 1));
    if (done[2] != start + SOFT_CYCLES)
      fail($sformatf("the last write completed at edge %0d, edge %0d intended", done[2] - start, SOFT_CYCLES));
    check_timer(start, start + SOFT_CYCLES, begun, edge_time(start + SOFT_CYCLES + QUIET_EDGES), start);
    check_core_pulse(start, start);
    void'(check_reads(start, start + SOFT_CYCLES, start));
    check_core_access(core_value, core_done, edge_time(start + SOFT_CYCLES));
    fell = check_hold(edge_time(start), edge_time(start + SOFT_CYCLES));
    whole_runs++;
    $display("pulses: %s: writes done at edges 0, %0d and %0d with 0 wait states, one soft reset of %0d cycles, HOLD fell %0.1f core cycles after the end",
             case_label, done[1] - start, done[2] - start, SOFT_CYCLES, fell);
    settle_reads();
  endtask

  // RST_N in the middle of a soft reset, with SOFT_RESET reads back to back through it
  task automatic rst_n_in_soft_reset(realtime length, int gap);
    bit [7:0] value;
    bit [7:0] core_value;
    int setup;
    int done;
    int core_setup;
    int core_done;
    int start;
    int clear_edge;
    int first_after;
    int first_pulse;
    realtime lowered;
    realtime released;
    realtime core_release;
    realtime expected_release;
    real fell;
    string read_figures;
    case_label = $sformatf("RST_N of %0.0f ns in the soft reset", length);
    reads.delete();
    drive = $urandom_range(2000, 16000) / 1000.0;
    first_pulse = pulses.size();
    @(posedge PCLK);
    apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup, done);
    start = done;
    apb_idle();
    repeat (gap) @(posedge PCLK);
    lowered = edge_time(start + 10) + $urandom_range(3000, 17000) / 1000.0;
    released = lowered + length;
    clear_edge = edge_number(lowered) + TIMER_CLEAR_EDGE;
    first_after = edge_number(released) + 1;
    fork
      begin
        #(lowered - $realtime);
        RST_N = 1'b0;
        #(length);
        RST_N = 1'b1;
      end
      begin
        soft_reads((first_after + 6 - start - gap) / 2);
        apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
        apb_idle();
      end
    join
    wait_hold_low(20000.0);

    // the timer stops at the third edge after RST_N falls, and the core resets release at the later of that edge and
    // the release of RST_N
    check_timer(start, clear_edge, edge_time(start - 2), edge_time(first_after + QUIET_EDGES), start);
    expected_release = released > edge_time(clear_edge) ? released : edge_time(clear_edge);
    core_release = first_in(core_rises, lowered, edge_time(first_after + QUIET_EDGES));
    if (core_release < expected_release - AT_EDGE || core_release > expected_release + AT_EDGE)
      fail($sformatf("the core resets released %0.1f ns after RST_N, %0.1f ns expected", core_release - released,
                     expected_release - released));
    if (count_in(core_falls, lowered + AT_EDGE, edge_time(first_after + QUIET_EDGES)) != 0)
      fail("the core resets asserted again after the RST_N release");
    if (pulses.size() != first_pulse + 1 || !pulses[first_pulse].cut)
      fail($sformatf("%0d core reset pulses, one cut by RST_N expected", pulses.size() - first_pulse));
    read_figures = check_reads(start, clear_edge, start);
    check_core_access(core_value, core_done, core_release);
    fell = check_hold(edge_time(start), core_release);
    ended_runs++;
    $display("pulses: %s: RST_N fell after edge %0d, the timer stopped at edge %0d, RST_N released before edge %0d, the core resets %0.1f ns after it, %s, HOLD fell %0.1f core cycles after the core release",
             case_label, edge_number(lowered) - start, clear_edge - start, first_after - start, core_release - released,
             read_figures, fell);
    settle_reads();
  endtask

  // a SOFT_RESET write set up at edge E1, E2 or E3 after RST_N falls
  task automatic write_as_rst_n_falls(int setup_edge, realtime length);
    bit [7:0] value;
    bit [7:0] core_value;
    int setup;
    int done;
    int core_setup;
    int core_done;
    int first_low;
    int first_after;
    int start;
    int finish;
    int expected_done;
    realtime lowered;
    realtime released;
    realtime core_release;
    realtime expected_release;
    realtime first_release;
    real fell;
    string read_figures;
    case_label = $sformatf("write set up at edge E%0d after RST_N falls, RST_N of %0.0f ns", setup_edge, length);
    reads.delete();
    drive = $urandom_range(2000, 16000) / 1000.0;
    @(posedge PCLK);
    // a short RST_N falls early in its cycle, so that it ends before E3
    if (length < 3.0 * APB_PERIOD)
      lowered = $realtime + $urandom_range(3000, 17000) / 1000.0;
    else
      lowered = $realtime + $urandom_range(3000, 37000) / 1000.0;
    released = lowered + length;
    first_low = edge_number(lowered) + 1;
    first_after = edge_number(released) + 1;
    fork
      begin
        #(lowered - $realtime);
        RST_N = 1'b0;
        #(length);
        RST_N = 1'b1;
      end
      begin
        repeat (setup_edge - 1) @(posedge PCLK);
        apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup, done);
        soft_reads(2);
        apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
        apb_idle();
      end
    join
    wait_hold_low(20000.0);

    if (setup != first_low + setup_edge - 1)
      fail($sformatf("the setup phase was sampled at edge E%0d", setup - first_low + 1));
    if (setup_edge < 3) begin
      // completes at once, and the timer runs from that edge up to E3, where RST_N clears it and wins over a start
      // a short RST_N can end before E3, and the core resets then release at E3
      expected_done = setup + 1;
      finish = first_low + TIMER_CLEAR_EDGE - 1;
      start = expected_done < finish ? expected_done : finish;
      check_timer(start, finish, lowered, edge_time(first_after + QUIET_EDGES), first_low - 1);
      expected_release = (start < finish && edge_time(finish) > released) ? edge_time(finish) : released;
      core_release = first_in(core_rises, lowered, edge_time(first_after + QUIET_EDGES));
      if (core_release < expected_release - AT_EDGE || core_release > expected_release + AT_EDGE)
        fail($sformatf("the core resets released %0.1f ns after RST_N, %0.1f ns expected", core_release - released,
                       expected_release - released));
      if (count_in(core_falls, lowered + AT_EDGE, edge_time(first_after + QUIET_EDGES)) != 0)
        fail("a soft reset ran after the RST_N release");
      first_release = core_release;
      if (start < finish)
        ended_runs++;
      else
        untimed_writes++;
    end else begin
      // waits until the fourth edge after the release and starts a whole soft reset there
      expected_done = first_after + RELEASE_DONE_EDGE - 1;
      start = expected_done;
      finish = start + SOFT_CYCLES;
      check_timer(start, finish, lowered, edge_time(finish + QUIET_EDGES), first_low - 1);
      core_release = first_in(core_rises, lowered, edge_time(start));
      if (core_release < released - AT_EDGE || core_release > released + AT_EDGE)
        fail($sformatf("the core resets released %0.1f ns after RST_N", core_release - released));
      check_core_pulse(start, first_after - 1);
      first_release = core_release;
      core_release = edge_time(finish);
      whole_runs++;
    end
    if (done != expected_done)
      fail($sformatf("the write completed at %s, edge %0d expected", relative(edge_time(done), first_low - 1),
                     expected_done - first_low + 1));
    read_figures = check_reads(start, finish, first_low - 1);
    check_core_access(core_value, core_done, core_release);
    fell = check_hold(lowered, core_release);
    $display("pulses: %s: %0d wait states, done at E%0d, %s, R1 at E%0d, core resets released %0.1f ns after RST_N, %s, HOLD fell %0.1f core cycles after the core release",
             case_label, done - setup - 1, done - first_low + 1,
             timer_seen(lowered, edge_time(first_after + SOFT_CYCLES + QUIET_EDGES), first_low - 1, "E"),
             first_after - first_low + 1, first_release - released, read_figures, fell);
    settle_reads();
  endtask

  // the soft reset of a write that waited for RST_N
  task automatic check_after_release(int setup, int done, realtime lowered, realtime released, bit [7:0] core_value,
                                     int core_done, output real fell);
    int first_after;
    int start;
    realtime core_release;
    first_after = edge_number(released) + 1;
    start = done;
    if (done != (setup + 1 > first_after + RELEASE_DONE_EDGE - 1 ? setup + 1 : first_after + RELEASE_DONE_EDGE - 1))
      fail($sformatf("the write set up at edge R%0d completed at edge R%0d", setup - first_after + 1, done - first_after + 1));
    check_timer(start, start + SOFT_CYCLES, lowered, edge_time(start + SOFT_CYCLES + QUIET_EDGES), first_after - 1);
    core_release = first_in(core_rises, lowered, edge_time(start));
    if (core_release < released - AT_EDGE || core_release > released + AT_EDGE)
      fail($sformatf("the core resets released %0.1f ns after RST_N", core_release - released));
    check_core_pulse(start, first_after - 1);
    void'(check_reads(start, start + SOFT_CYCLES, first_after - 1));
    check_core_access(core_value, core_done, edge_time(start + SOFT_CYCLES));
    if (!hold_high_at(released) || !hold_high_at(edge_time(start)))
      fail("HOLD low between the RST_N release and the soft reset");
    fell = check_hold(lowered, edge_time(start + SOFT_CYCLES));
    whole_runs++;
  endtask

  // RST_N for 100 ns, and the write set up at the given edge after its release
  task automatic write_after_release(int setup_edge);
    bit [7:0] value;
    bit [7:0] core_value;
    int setup;
    int done;
    int core_setup;
    int core_done;
    int first_after;
    realtime lowered;
    realtime released;
    real fell;
    case_label = $sformatf("write set up at edge R%0d after RST_N", setup_edge);
    reads.delete();
    drive = $urandom_range(2000, 16000) / 1000.0;
    @(posedge PCLK);
    // the release falls at least 3 ns from any PCLK edge
    lowered = $realtime + $urandom_range(3000, 17000) / 1000.0 + ($urandom_range(0, 1) ? 20.0 : 0.0);
    released = lowered + RST_N_SHORT;
    first_after = edge_number(released) + 1;
    fork
      begin
        #(lowered - $realtime);
        RST_N = 1'b0;
        #(RST_N_SHORT);
        RST_N = 1'b1;
      end
      begin
        while (edge_number($realtime) < first_after + setup_edge - 2)
          @(posedge PCLK);
        apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup, done);
        soft_reads(2);
        apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
        apb_idle();
      end
    join
    wait_hold_low(20000.0);

    if (setup != first_after + setup_edge - 1)
      fail($sformatf("the setup phase was sampled at edge R%0d", setup - first_after + 1));
    check_after_release(setup, done, lowered, released, core_value, core_done, fell);
    $display("RST_N released, setup at R%0d: %0d wait states, done at R%0d, %s, core resets released for %0.1f PCLK cycles before it, HOLD fell %0.1f core cycles after the soft reset",
             setup_edge, done - setup - 1, done - first_after + 1,
             timer_seen(lowered, edge_time(done + SOFT_CYCLES + QUIET_EDGES), first_after - 1, "R"),
             (edge_time(done) - released) / APB_PERIOD, fell);
    settle_reads();
  endtask

  // the write set up while RST_N is low, and RST_N released the given time after its setup phase begins
  task automatic write_before_release(realtime delay);
    bit [7:0] value;
    bit [7:0] core_value;
    int setup;
    int done;
    int core_setup;
    int core_done;
    int first_low;
    int first_after;
    realtime lowered;
    realtime released;
    realtime phase;
    real fell;
    case_label = $sformatf("RST_N released %0.0f ns after the setup phase begins", delay);
    reads.delete();
    drive = $urandom_range(2000, 16000) / 1000.0;
    phase = (drive + delay) - APB_PERIOD * $floor((drive + delay) / APB_PERIOD);
    while (phase < 3.0 || phase > APB_PERIOD - 3.0) begin
      drive += 2.0;
      phase = (drive + delay) - APB_PERIOD * $floor((drive + delay) / APB_PERIOD);
    end
    @(posedge PCLK);
    lowered = $realtime + $urandom_range(3000, 37000) / 1000.0;
    #(lowered - $realtime);
    RST_N = 1'b0;
    first_low = edge_number(lowered) + 1;
    repeat (SETUP_EDGES) @(posedge PCLK);
    released = $realtime + drive + delay;
    first_after = edge_number(released) + 1;
    fork
      begin
        #(drive + delay);
        RST_N = 1'b1;
      end
      begin
        apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, value, setup, done);
        soft_reads(2);
        apb_transfer(1'b0, ADDRESS_CORE_STATUS, 8'h00, core_value, core_setup, core_done);
        apb_idle();
      end
    join
    wait_hold_low(20000.0);

    if (setup != first_low + SETUP_EDGES)
      fail($sformatf("the setup phase was sampled at edge E%0d", setup - first_low + 1));
    check_after_release(setup, done, lowered, released, core_value, core_done, fell);
    $display("RST_N released %0.0f ns after the setup phase begins, setup at E%0d, R1 at E%0d: %0d wait states, done at R%0d, %s, HOLD fell %0.1f core cycles after the soft reset",
             delay, setup - first_low + 1, first_after - first_low + 1, done - setup - 1, done - first_after + 1,
             timer_seen(lowered, edge_time(done + SOFT_CYCLES + QUIET_EDGES), first_after - 1, "R"), fell);
    settle_reads();
  endtask

  initial begin : main
    bit [7:0] value;
    int setup;
    int done;
    realtime begun;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ref_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (!(ref_period > 1.0)) begin
      $display("SOFT RESET FAIL: CLK_REF period %0.3f ns", ref_period);
      $error("bad period");
      $finish;
    end
    void'($urandom(seed));
    $display("soft_reset: seed %0d, CLK_REF %0.3f ns", seed, ref_period);
    clocks_on = 1'b1;

    // resets
    #(200.0);
    PRESETn = 1'b1;
    #($urandom_range(1, 20) + 0.5);
    RST_N = 1'b1;
    wait_hold_low(20000.0);
    repeat (4) @(posedge PCLK);

    // write of 0
    case_label = "SOFT_RESET write of 0";
    begun = $realtime;
    @(posedge PCLK);
    apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h00, value, setup, done);
    if (done != setup + 1)
      fail($sformatf("%0d wait states", done - setup - 1));
    apb_transfer(1'b0, ADDRESS_SOFT_RESET, 8'h00, value, setup, done);
    apb_idle();
    if (value !== 8'h00)
      fail($sformatf("SOFT_RESET reads 0x%02h", value));
    repeat (QUIET_EDGES) @(posedge PCLK);
    if (count_in(timer_rises, begun, $realtime) != 0 || count_in(core_falls, begun, $realtime) != 0
        || count_in(hold_rises, begun, $realtime) != 0)
      fail("it started a soft reset");

    // at rest
    at_rest("at rest, behind a core access", 1'b1, 1'b1, 0, 2, 1'b0);
    at_rest("at rest, reads from edge 1", 1'b0, 1'b0, 0, 18, 1'b0);
    at_rest("at rest, reads from edge 2", 1'b0, 1'b0, 1, 17, 1'b0);
    at_rest("site read set up at the first edge after the soft reset", 1'b0, 1'b0, 0, 16, 1'b1);
    at_rest("site read set up at the edge that ends the soft reset", 1'b0, 1'b0, 1, 15, 1'b1);
    second_writes();

    // RST_N in the soft reset, at its shortest and longer
    rst_n_in_soft_reset(RST_N_SHORT, 0);
    rst_n_in_soft_reset(RST_N_LONG, 1);

    // writes as RST_N falls
    for (int setup_edge = 1; setup_edge <= 3; setup_edge++)
      write_as_rst_n_falls(setup_edge, RST_N_LONG);
    for (int setup_edge = 1; setup_edge <= 2; setup_edge++)
      write_as_rst_n_falls(setup_edge, RST_N_SHORT);

    // first transfer after the release
    for (int setup_edge = 1; setup_edge <= 4; setup_edge++)
      write_after_release(setup_edge);

    // the write waits through RST_N
    for (int i = 0; i < DELAYS; i++)
      write_before_release(RELEASE_DELAY[i]);

    at_rest("at rest after the RST_N cases", 1'b1, 1'b1, 0, 2, 1'b0);

    case_label = "summary";
    $display("pulses: %0d whole soft resets, %0d ended by RST_N, %0d writes that RST_N cleared before a start, %0d core reset pulses with RST_N high, from %0.3f to %0.3f ns",
             whole_runs, ended_runs, untimed_writes, pulses.size(), shortest_pulse, longest_pulse);
    if (whole_runs != 6 + 1 + 1 + 4 + DELAYS || ended_runs + untimed_writes != 6)
      fail($sformatf("%0d whole soft resets and %0d ended by RST_N were checked, %0d and 6 expected", whole_runs,
                     ended_runs + untimed_writes, 6 + 1 + 1 + 4 + DELAYS));
    if (errors == 0) begin
      $display("SOFT RESET PASS");
    end else begin
      $display("SOFT RESET FAIL: %0d errors, the first %s", errors, first_fault);
      $error("soft reset check failed");
    end
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $display("SOFT RESET FAIL: time-out after %0.0f us", timeout_us);
    $error("time-out");
    $finish;
  end

endmodule
