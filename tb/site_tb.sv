`timescale 1ns/1ps

module site_tb;

  import fba_model_pkg::*;

  localparam int IDLE_TIMEOUT = 2000;
  localparam int READOUT_TIMEOUT = 60000;
  localparam int WATCHDOG_CYCLES = 300000;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic        beat_valid = 1'b0;
  logic [12:0] beat_addr = '0;
  logic [3:0]  beat_vector = '0;
  logic        reg_sel = 1'b0;
  logic        reg_write = 1'b0;
  logic [4:0]  reg_addr = '0;
  logic [7:0]  reg_wdata = '0;
  logic [7:0]  reg_rdata;
  logic        reg_clear = 1'b0;
  logic        reg_stream = 1'b0;
  logic        rd_valid;
  logic [7:0]  rd_data;
  logic        rd_last;
  logic        rd_ready = 1'b0;
  logic        stat_hold;
  logic        stat_idle;
  logic        stat_unrepairable;

  fba_site dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .beat_valid        (beat_valid),
    .beat_addr         (beat_addr),
    .beat_vector       (beat_vector),
    .reg_sel           (reg_sel),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_clear         (reg_clear),
    .reg_stream        (reg_stream),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_last           (rd_last),
    .rd_ready          (rd_ready),
    .stat_hold         (stat_hold),
    .stat_idle         (stat_idle),
    .stat_unrepairable (stat_unrepairable)
  );

  // run settings
  realtime period_ns = 6.451;
  // with delays the reset takes a few ns to reach the outputs, so a run can check them later than an eighth of a cycle
  realtime reset_settle_ns = 0.0;
  int seed = 1;
  realtime watchdog_ns = 0.0;
  bit settings_ready = 1'b0;

  // check accounting
  int errors = 0;
  int checks = 0;
  string first_failure = "";

  function automatic void fail(string what);
    if (errors == 0)
      first_failure = what;
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void note(bit ok, string what);
    checks++;
    if (ok) begin
      $display("CHECK pass  %s", what);
    end else begin
      fail(what);
      $display("CHECK FAIL  %s", what);
    end
  endfunction

  // clock, stopped low while clock_run is 0
  bit clock_run = 1'b1;

  initial begin : clock
    realtime high;
    wait (settings_ready);
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high);
      wait (clock_run);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge core_clk)
    cycle++;

  // readout capture
  bit collecting = 1'b0;
  bit readout_done = 1'b0;
  int stray_bytes = 0;
  int early_last = 0;
  byte unsigned rd_bytes [$];

  always @(posedge core_clk) begin : capture
    if (core_rst_n && rd_valid && rd_ready) begin
      if (collecting && !readout_done) begin
        rd_bytes.push_back(rd_data);
        if (rd_last) begin
          readout_done = 1'b1;
          if (rd_bytes.size() != SITE_BYTES)
            early_last++;
        end
      end else begin
        stray_bytes++;
      end
    end
  end

  // rd_ready is high, low, or random with a duty that changes every few hundred cycles
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_duty = 50;

  initial begin : ready_driver
    wait (settings_ready);
    forever begin
      @(negedge core_clk);
      case (ready_mode)
        READY_RANDOM: begin
          if ($urandom_range(0, 299) == 0)
            ready_duty = $urandom_range(20, 95);
          rd_ready = $urandom_range(0, 99) < ready_duty;
        end
        READY_LOW: rd_ready = 1'b0;
        default:   rd_ready = 1'b1;
      endcase
    end
  end

  site_model model;

  // stat_idle after a request is taken
  // a vector keeps it low through its flag edge, six edges from the queue, and an accepted CLEAR or readout
  // for at least the 256 rows of a sweep. The top's drain sequence never looks at most of these cycles.
  localparam int VECTOR_BUSY_CYCLES = 6;

  int idle_low_left = 0;
  int idle_low_total = 0;
  string idle_cause = "";
  int idle_watches = 0;
  int idle_errors = 0;

  always @(posedge core_clk) begin : idle_watch
    if (core_rst_n) begin
      if ((reg_clear || reg_stream) && stat_idle && idle_low_left < ROWS) begin
        idle_low_left = ROWS;
        idle_low_total = ROWS;
        idle_cause = reg_clear ? "CLEAR" : "readout start";
        idle_watches++;
      end
      if (beat_valid && idle_low_left < VECTOR_BUSY_CYCLES) begin
        idle_low_left = VECTOR_BUSY_CYCLES;
        idle_low_total = VECTOR_BUSY_CYCLES;
        idle_cause = "vector";
        idle_watches++;
      end
    end
  end

  always @(negedge core_clk) begin : idle_check
    if (!core_rst_n) begin
      idle_low_left = 0;
    end else if (idle_low_left > 0) begin
      if (stat_idle) begin
        idle_errors++;
        if (idle_errors <= 5)
          fail($sformatf("stat_idle high in cycle %0d after a %s was taken", idle_low_total - idle_low_left + 1, idle_cause));
      end
      idle_low_left--;
    end
  end

  // port access, driven on the falling edge
  task automatic idle_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_write_site(bit [4:0] offset, bit [7:0] data);
    @(negedge core_clk);
    reg_sel = 1'b1;
    reg_write = 1'b1;
    reg_addr = offset;
    reg_wdata = data;
    @(negedge core_clk);
    reg_sel = 1'b0;
    reg_write = 1'b0;
    model.write_register(offset, data);
  endtask

  task automatic reg_read_site(bit [4:0] offset, output bit [7:0] data);
    @(negedge core_clk);
    reg_sel = 1'b1;
    reg_write = 1'b0;
    reg_addr = offset;
    @(negedge core_clk);
    reg_sel = 1'b0;
    data = reg_rdata;
  endtask

  // every register the model decides, with BUSY and QUEUE_OVERFLOW expected low while idle
  task automatic check_registers(string label);
    bit [7:0] value;
    int expected;
    int mismatches;
    mismatches = 0;
    for (int offset = 0; offset < 32; offset++) begin
      expected = model.read_register(5'(offset));
      if (expected < 0)
        continue;
      reg_read_site(5'(offset), value);
      if (int'(value) != expected) begin
        mismatches++;
        fail($sformatf("%s: register 0x%02h reads 0x%02h, model 0x%02h", label, offset, value, expected));
      end
    end
    note(mismatches == 0, $sformatf("%s: registers match the model", label));
  endtask

  task automatic pulse_clear();
    @(negedge core_clk);
    reg_clear = 1'b1;
    @(negedge core_clk);
    reg_clear = 1'b0;
    model.clear();
  endtask

  task automatic wait_idle(string label);
    int count;
    count = 0;
    @(negedge core_clk);
    while (!stat_idle && count < IDLE_TIMEOUT) begin
      @(negedge core_clk);
      count++;
    end
    if (!stat_idle) begin
      fail($sformatf("%s: stat_idle still low after %0d cycles", label, IDLE_TIMEOUT));
      finish_run();
    end
  endtask

  // beats
  typedef struct packed {
    bit [12:0] address;
    bit [3:0]  vector;
  } beat_t;

  beat_t beats [$];
  int sent_beats = 0;

  // sends the queued beats while stat_hold is low, with random gaps
  task automatic send_beats(int gap_percent);
    beat_t beat;
    while (beats.size() != 0) begin
      @(negedge core_clk);
      if (!stat_hold && $urandom_range(0, 99) >= gap_percent) begin
        beat = beats.pop_front();
        beat_valid = 1'b1;
        beat_addr = beat.address;
        beat_vector = beat.vector;
        void'(model.accumulate(beat.address, beat.vector));
        sent_beats++;
      end else begin
        beat_valid = 1'b0;
      end
    end
    @(negedge core_clk);
    beat_valid = 1'b0;
  endtask

  function automatic bit [3:0] fail_vector();
    return 4'($urandom_range(1, 15));
  endfunction

  // a few rows and nibbles take most of the fails, so that counts pile up and flags rise
  function automatic void hot_traffic(int count);
    bit [7:0] hot_rows [12];
    bit [4:0] hot_nibbles [4];
    beat_t beat;
    bit [7:0] row;
    bit [4:0] nibble;
    for (int i = 0; i < 12; i++)
      hot_rows[i] = 8'($urandom());
    for (int i = 0; i < 4; i++)
      hot_nibbles[i] = 5'($urandom());
    for (int i = 0; i < count; i++) begin
      if (i > 0 && $urandom_range(0, 9) == 0) begin
        // same word again, which forwards in the pipeline
        beat.vector = fail_vector();
      end else begin
        row = ($urandom_range(0, 99) < 60) ? hot_rows[$urandom_range(0, 11)] : 8'($urandom());
        nibble = ($urandom_range(0, 99) < 30) ? hot_nibbles[$urandom_range(0, 3)] : 5'($urandom());
        beat.address = {row, nibble};
        beat.vector = fail_vector();
      end
      beats.push_back(beat);
    end
  endfunction

  // row bits stay on row bits and nibble bits on nibble bits, with a random inversion
  task automatic random_map();
    int select [13];
    int pick;
    int swap;
    bit [12:0] invert;
    for (int i = 0; i < 13; i++)
      select[i] = i;
    for (int i = 4; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap = select[i];
      select[i] = select[pick];
      select[pick] = swap;
    end
    for (int i = 12; i > 5; i--) begin
      pick = $urandom_range(5, i);
      swap = select[i];
      select[i] = select[pick];
      select[pick] = swap;
    end
    invert = 13'($urandom());
    for (int i = 0; i < 13; i++)
      reg_write_site(5'(i), 8'(select[i]));
    reg_write_site(SITE_XOR_LO, invert[7:0]);
    reg_write_site(SITE_XOR_HI, {3'b000, invert[12:8]});
  endtask

  // readout and compare
  function automatic string describe_byte(int index);
    int offset;
    offset = index;
    if (offset < BITMAP_BYTES)
      return $sformatf("bitmap byte %0d (row %0d, columns %0d to %0d)", offset, offset / (COLUMNS / 8),
                       8 * (offset % (COLUMNS / 8)), 8 * (offset % (COLUMNS / 8)) + 7);
    offset -= BITMAP_BYTES;
    if (offset < 2 * ROWS)
      return $sformatf("row counts byte %0d (row %0d %s)", offset, offset / 2, (offset % 2) ? "flags" : "count");
    offset -= 2 * ROWS;
    return $sformatf("column counts byte %0d (column %0d %s)", offset, offset / 2, (offset % 2) ? "flags" : "count");
  endfunction

  task automatic readout(string label, ready_mode_t mode);
    byte unsigned expected [$];
    int count;
    int mismatches;
    int length;
    int start_cycle;
    bit saw_idle;

    rd_bytes.delete();
    readout_done = 1'b0;
    early_last = 0;
    ready_mode = mode;
    collecting = 1'b1;
    @(negedge core_clk);
    reg_stream = 1'b1;
    @(negedge core_clk);
    reg_stream = 1'b0;
    start_cycle = cycle;

    count = 0;
    saw_idle = 1'b0;
    while (!readout_done && count < READOUT_TIMEOUT) begin
      @(negedge core_clk);
      saw_idle |= stat_idle;
      count++;
    end
    ready_mode = READY_HIGH;
    if (!readout_done) begin
      fail($sformatf("readout %s: rd_last not taken after %0d cycles, %0d bytes", label, READOUT_TIMEOUT,
                     rd_bytes.size()));
      finish_run();
    end
    @(negedge core_clk);
    collecting = 1'b0;

    model.stream(expected);
    mismatches = 0;
    length = (rd_bytes.size() < expected.size()) ? rd_bytes.size() : expected.size();
    for (int i = 0; i < length; i++) begin
      if (rd_bytes[i] != expected[i]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("readout %s: %s is 0x%02h, expected 0x%02h", label, describe_byte(i), rd_bytes[i],
                         expected[i]));
      end
    end
    note(mismatches == 0 && rd_bytes.size() == expected.size() && early_last == 0,
         $sformatf("readout %s: %0d of %0d bytes in %0d cycles, %0d differ", label, rd_bytes.size(),
                   expected.size(), cycle - start_cycle, mismatches));
    note(!saw_idle, $sformatf("readout %s: stat_idle low while streaming", label));
  endtask

  // guards the stimulus against row counts that are all alike
  function automatic void check_row_spread(string label);
    byte unsigned image [$];
    bit seen [256];
    int filled;
    int distinct;
    int flagged;
    model.stream(image);
    filled = 0;
    distinct = 0;
    flagged = 0;
    for (int value = 0; value < 256; value++)
      seen[value] = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      if (image[BITMAP_BYTES + 2 * row] != 0)
        filled++;
      if (!seen[image[BITMAP_BYTES + 2 * row]])
        distinct++;
      seen[image[BITMAP_BYTES + 2 * row]] = 1'b1;
      if (image[BITMAP_BYTES + 2 * row + 1] != 0)
        flagged++;
    end
    note(filled >= 64 && distinct >= 10 && flagged >= 4,
         $sformatf("%s: %0d rows counted, %0d distinct counts, %0d rows flagged", label, filled, distinct, flagged));
  endfunction

  // outputs while the site is in reset
  function automatic void check_reset_levels(string label);
    note(stat_hold === 1'b1 && stat_idle === 1'b0 && stat_unrepairable === 1'b0 && rd_valid === 1'b0,
         $sformatf("%s: hold %b, idle %b, unrepairable %b, rd_valid %b in reset", label, stat_hold, stat_idle,
                   stat_unrepairable, rd_valid));
  endfunction

  // asserts the reset between edges, checks the levels before the next edge, and drives
  // requests that the reset must ignore
  task automatic reset_site(string label);
    @(negedge core_clk);
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    $display("RESET asserted at %0.3f ns", $realtime);
    #(reset_settle_ns > 0.0 ? reset_settle_ns : period_ns / 8.0);
    check_reset_levels({label, " at assertion"});
    @(negedge core_clk);
    beat_valid = 1'b1;
    beat_addr = 13'($urandom());
    beat_vector = 4'hf;
    reg_sel = 1'b1;
    reg_write = 1'b1;
    reg_addr = SITE_SPARE_COLS;
    reg_wdata = 8'h55;
    reg_stream = 1'b1;
    @(negedge core_clk);
    reg_stream = 1'b0;
    reg_sel = 1'b0;
    reg_write = 1'b0;
    reg_clear = 1'b1;
    @(negedge core_clk);
    reg_clear = 1'b0;
    beat_valid = 1'b0;
    idle_cycles(4);
    check_reset_levels({label, " after 6 cycles"});
    core_rst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
    model.reset();
  endtask

  // summary
  task automatic finish_run();
    note(stray_bytes == 0, $sformatf("no readout bytes taken outside a readout (%0d)", stray_bytes));
    note(idle_errors == 0, $sformatf("stat_idle low after each of %0d vectors, CLEARs and readout starts", idle_watches));
    $display("SUMMARY site seed %0d: %0d checks, %0d errors, %0d beats, %0d cycles, %0.1f us", seed, checks,
             errors, sent_beats, cycle, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors, first: %s", errors, first_failure);
    end
    $finish;
  endtask

  initial begin : main
    bit [7:0] value;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_settle_ns=%f", reset_settle_ns));
    if (!(period_ns > 1.0)) begin
      $error("period_ns %0.3f is not a clock period", period_ns);
      $finish;
    end
    watchdog_ns = WATCHDOG_CYCLES * period_ns;
    if (reset_settle_ns >= period_ns * 7.0 / 8.0) begin
      $error("reset_settle_ns %0.3f must end before the next falling edge", reset_settle_ns);
      $finish;
    end
    void'($urandom(seed));
    model = new();
    settings_ready = 1'b1;
    $display("RUN site seed %0d period %0.3f ns", seed, period_ns);

    // reset and the sweep after it
    idle_cycles(8);
    check_reset_levels("power-up");
    core_rst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
    wait_idle("sweep after power-up");
    note(cycle > ROWS, $sformatf("idle after the power-up sweep, at cycle %0d", cycle));
    check_registers("reset values");

    // map, spares and fails in the same rows
    random_map();
    reg_write_site(SITE_SPARE_ROWS, 8'($urandom_range(2, 6)));
    reg_write_site(SITE_SPARE_COLS, 8'($urandom_range(3, 8)));
    hot_traffic(420);
    send_beats(15);
    wait_idle("traffic");
    note(stat_unrepairable == model.read_register(SITE_STATUS) % 2,
         $sformatf("stat_unrepairable %b after traffic", stat_unrepairable));
    check_registers("after traffic");
    check_row_spread("after traffic");

    // a take in every cycle, then random back-pressure
    readout("ready high", READY_HIGH);
    wait_idle("after readout ready high");
    readout("ready random", READY_RANDOM);
    wait_idle("after readout ready random");

    // the flag set by the last vector is final when idle rises
    pulse_clear();
    wait_idle("clear");
    check_registers("after clear");
    reg_write_site(SITE_SPARE_ROWS, 8'h00);
    reg_write_site(SITE_SPARE_COLS, 8'h00);
    beats.push_back({13'($urandom()), fail_vector()});
    send_beats(0);
    while (!stat_idle)
      @(negedge core_clk);
    note(stat_unrepairable === 1'b1, "stat_unrepairable already high when stat_idle rises after the last vector");

    // every bit set, so that rows reach 128 and columns 256
    pulse_clear();
    wait_idle("clear before fill");
    reg_write_site(SITE_SPARE_ROWS, 8'd200);
    reg_write_site(SITE_SPARE_COLS, 8'd100);
    for (int address = 0; address < ROWS * NIBBLES; address++)
      beats.push_back({13'(address), 4'hf});
    send_beats(0);
    wait_idle("fill");
    check_registers("after fill");
    readout("full", READY_HIGH);
    wait_idle("after readout full");

    // reset while idle and flagged
    note(stat_idle && !stat_hold && stat_unrepairable, "idle, flagged and not holding before the reset");
    reset_site("reset while idle");
    wait_idle("sweep after reset while idle");

    // reset in the middle of a readout with back-pressure
    hot_traffic(60);
    send_beats(0);
    wait_idle("traffic before reset in readout");
    ready_mode = READY_LOW;
    @(negedge core_clk);
    reg_stream = 1'b1;
    @(negedge core_clk);
    reg_stream = 1'b0;
    idle_cycles(20);
    note(rd_valid && !stat_idle, "readout stalled with a byte waiting");
    reset_site("reset in readout");
    ready_mode = READY_HIGH;
    wait_idle("sweep after reset in readout");
    check_registers("after reset in readout");
    readout("after reset", READY_RANDOM);

    // with test_mode high the reset bypasses the synchronizer, so a pulse while the clock stands still must
    // clear every register by itself, here in mid-readout with a take in every cycle
    random_map();
    reg_write_site(SITE_SPARE_ROWS, 8'($urandom_range(1, 255)));
    reg_write_site(SITE_SPARE_COLS, 8'($urandom_range(1, 255)));
    hot_traffic(60);
    send_beats(0);
    wait_idle("traffic before the reset with the clock stopped");
    rd_bytes.delete();
    readout_done = 1'b0;
    collecting = 1'b1;
    ready_mode = READY_HIGH;
    @(negedge core_clk);
    reg_stream = 1'b1;
    @(negedge core_clk);
    reg_stream = 1'b0;
    idle_cycles(48);
    for (int i = 0; i < 16 && rd_valid !== 1'b1; i++)
      @(negedge core_clk);
    clock_run = 1'b0;
    #(period_ns);
    test_mode = 1'b1;
    #(period_ns);
    note(rd_valid === 1'b1 && stat_idle === 1'b0,
         $sformatf("readout running when the clock stops: rd_valid %b, stat_idle %b, %0d bytes taken", rd_valid, stat_idle,
                   rd_bytes.size()));
    core_rst_n = 1'b0;
    $display("RESET asserted at %0.3f ns with the clock stopped", $realtime);
    #(reset_settle_ns > 0.0 ? reset_settle_ns : period_ns / 8.0);
    check_reset_levels("test_mode reset with the clock stopped");
    #(period_ns);
    core_rst_n = 1'b1;
    $display("RESET released at %0.3f ns with the clock stopped", $realtime);
    model.reset();
    collecting = 1'b0;
    rd_bytes.delete();
    #(period_ns);
    clock_run = 1'b1;
    wait_idle("sweep after the reset with the clock stopped");
    check_registers("after the reset with the clock stopped");
    readout("after the reset with the clock stopped", READY_HIGH);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("RESET asserted at %0.3f ns", $realtime);
    test_mode = 1'b0;
    idle_cycles(4);
    core_rst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
    model.reset();
    wait_idle("sweep after test_mode");

    finish_run();
  end

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    $display("ERROR watchdog: the site bench did not finish in %0.0f us", watchdog_ns / 1000.0);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
