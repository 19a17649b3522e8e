`timescale 1ns/1ps

module preset_write_tb;

  localparam realtime APB_PERIOD = 40.0;
  localparam realtime PRESETN_LENGTH = 2.0 * APB_PERIOD;
  localparam int EDGES = 11;
  localparam int GRID_OFFSETS = 10;
  localparam int REGISTERS = 4;
  localparam bit [7:0] REGISTER_ADDRESS [REGISTERS] = '{8'h90, 8'hB1, 8'hCD, 8'hF0};
  localparam string REGISTER_NAME [REGISTERS] = '{"site 0 SPARE_ROWS", "site 1 SPARE_COLS", "site 2 XOR_LO",
                                                  "site 3 SPARE_ROWS"};
  localparam bit [7:0] ADDRESS_SOFT_RESET = 8'h02;
  localparam int SOFT_CYCLES = 32;
  localparam int SOFT_LEAD = 6;
  localparam int SOFT_EDGES = 18;
  localparam int SOFT_EDGE [SOFT_EDGES] = '{-5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 31, 32, 33};
  localparam int SOFT_OFFSETS = 5;
  localparam realtime SOFT_OFFSET [SOFT_OFFSETS] = '{0.0, 0.2, 13.3, 26.7, APB_PERIOD - 0.2};
  // a quarter cycle over the 2 cycles of the write runs, so that a PRESETn that falls on an edge rises between two
  localparam realtime SOFT_PRESETN_LENGTH = 90.0;
  localparam int SOFT_READS = 45;
  localparam realtime PULSE_TOLERANCE = 1.0;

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
  int passes = 2;
  realtime ref_period = 6.451;
  realtime timeout_us = 3000.0;
  bit clocks_on = 1'b0;

  int errors = 0;
  int foreign_accesses = 0;
  int repeated_accesses = 0;
  string first_foreign = "";

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // clocks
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

  // transfers that the master started
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [7:0] data;
    int performed;
  } transfer_t;

  transfer_t started [$];
  int accesses = 0;

  function automatic string describe(bit write, bit [7:0] address, bit [7:0] data);
    if (write)
      return $sformatf("write of 0x%02h to 0x%02h", data, address);
    return $sformatf("read of 0x%02h", address);
  endfunction

  // the core's register bus, seen where it leaves BUS_IDLE with the held request copied
  bit [1:0] last_step = 2'd0;

  always @(negedge dut.core_clock) begin : bus_monitor
    bit [1:0] step;
    bit write;
    bit [7:0] address;
    bit [7:0] data;
    bit [3:0] select;
    int match;
    bit seen_before;
    step = dut.u_apb_bridge.bus_step_q;
    if (last_step == 2'd0 && step != 2'd0) begin
      write = dut.u_apb_bridge.bus_write_q;
      address = dut.u_apb_bridge.bus_addr_q;
      data = dut.u_apb_bridge.bus_wdata_q;
      select = dut.u_apb_bridge.reg_sel_q;
      accesses++;
      match = -1;
      seen_before = 1'b0;
      for (int i = 0; i < started.size() && match < 0; i++)
        if (started[i].write == write && started[i].address == address && (!write || started[i].data == data)) begin
          if (started[i].performed == 0)
            match = i;
          else
            seen_before = 1'b1;
        end
      if (match >= 0) begin
        started[match].performed++;
      end else if (seen_before) begin
        repeated_accesses++;
        fail($sformatf("the core's register bus performed a %s a second time", describe(write, address, data)));
      end else begin
        foreign_accesses++;
        if (first_foreign == "")
          first_foreign = $sformatf("a %s at %0.3f ns, PRESETn %0.1f ns after the setup phase of a %s",
                                    describe(write, address, data), $realtime, run_offset, run_transfer);
        fail($sformatf("the core's register bus performed a %s that no transfer started (run %0d, PRESETn %0.1f ns after the setup phase)",
                       describe(write, address, data), runs + 1, run_offset));
      end
      if (select !== (address[7] ? 4'(1 << address[6:5]) : 4'd0))
        fail($sformatf("reg_sel %b for a %s", select, describe(write, address, data)));
    end
    last_step = step;
    if (dut.cmd_clear !== 1'b0 || dut.cmd_readout !== 1'b0)
      fail($sformatf("CMD pulse (clear %b, readout %b) with no CMD write started", dut.cmd_clear, dut.cmd_readout));
  end

  // APB master, called at a rising PCLK edge. It ends the transfer without a response at an edge that samples
  // PRESETn low.
  task automatic apb_transfer(input bit write, input bit [7:0] address, input bit [7:0] wdata, input realtime drive,
                              output bit [7:0] rdata, output bit completed);
    bit ready;
    bit error;
    int waits;
    completed = 1'b0;
    rdata = 8'h00;
    #(drive);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = write;
    PADDR = address;
    PWDATA = wdata;
    started.push_back('{write, address, wdata, 0});
    @(posedge PCLK);
    if (PRESETn !== 1'b1) begin
      #(drive);
      PSEL = 1'b0;
      return;
    end
    #(drive);
    PENABLE = 1'b1;
    waits = 0;
    forever begin
      @(negedge PCLK);
      ready = (PREADY === 1'b1);
      error = (PSLVERR !== 1'b0);
      rdata = PRDATA;
      @(posedge PCLK);
      if (PRESETn !== 1'b1)
        break;
      if (ready) begin
        completed = 1'b1;
        break;
      end
      if (++waits > 2000) begin
        fail($sformatf("APB %s never completed", describe(write, address, wdata)));
        break;
      end
    end
    if (completed && error)
      fail($sformatf("APB %s ended with PSLVERR", describe(write, address, wdata)));
    #(drive);
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  task automatic apb_read(bit [7:0] address, output bit [7:0] data);
    bit completed;
    @(posedge PCLK);
    apb_transfer(1'b0, address, 8'h00, 5.0, data, completed);
    if (!completed)
      fail($sformatf("APB read of 0x%02h did not complete", address));
  endtask

  // register contents
  bit [7:0] current [REGISTERS];
  bit written [REGISTERS][bit [7:0]];

  function automatic bit [7:0] next_value(int index, int run);
    bit [7:0] value;
    value = 8'(5 + 37 * run + 11 * index);
    if (value == 8'h00 || value == current[index])
      value = value + 8'd1;
    if (value == 8'h00 || value == current[index])
      value = value + 8'd1;
    return value;
  endfunction

  // results
  int runs = 0;
  realtime run_offset = 0.0;
  string run_transfer = "";
  int completed_writes = 0;
  int cut_performed = 0;
  int cut_dropped = 0;

  // one write with PRESETn asserted at the given time after its setup phase
  task automatic run_once(int index, bit [7:0] value, realtime offset, realtime drive);
    bit [7:0] unused;
    bit [7:0] readback;
    bit completed;
    bit [7:0] previous;
    previous = current[index];
    written[index][value] = 1'b1;
    run_offset = offset;
    run_transfer = describe(1'b1, REGISTER_ADDRESS[index], value);
    @(posedge PCLK);
    fork
      apb_transfer(1'b1, REGISTER_ADDRESS[index], value, drive, unused, completed);
      begin
        #(drive + offset);
        PRESETn = 1'b0;
        #(PRESETN_LENGTH);
        PRESETn = 1'b1;
      end
    join
    repeat (10) @(posedge PCLK);

    apb_read(REGISTER_ADDRESS[index], readback);
    runs++;
    if (completed) begin
      completed_writes++;
      if (readback !== value)
        fail($sformatf("%s reads 0x%02h after a completed write of 0x%02h (PRESETn %0.1f ns after the setup phase)",
                       REGISTER_NAME[index], readback, value, offset));
    end else if (readback === value) begin
      cut_performed++;
    end else if (readback === previous) begin
      cut_dropped++;
    end else begin
      fail($sformatf("%s reads 0x%02h, neither the 0x%02h held before nor the 0x%02h cut short (PRESETn %0.1f ns after the setup phase)",
                     REGISTER_NAME[index], readback, previous, value, offset));
    end
    current[index] = readback;
  endtask

  // soft reset under PRESETn
  bit soft_window = 1'b0;
  realtime soft_reference = 0.0;
  realtime presetn_rise = 0.0;
  int first_access = -1;
  bit pulse_open = 1'b0;
  realtime pulse_fall = 0.0;
  int run_pulses = 0;
  realtime run_pulse_fall = -1.0;
  string soft_case = "outside the soft reset pass";
  string first_soft_fault = "";
  int soft_errors = 0;
  int soft_runs = 0;
  int soft_completed = 0;
  int late_completed = 0;
  int first_after_presetn = 0;
  int cut_started = 0;
  int cut_none = 0;
  int core_pulses = 0;
  int wrong_pulses = 0;
  int active_reads = 0;
  int waited_reads = 0;
  realtime shortest_pulse = 1.0e9;
  realtime longest_pulse = 0.0;
  string soft_map [int];

  function automatic void soft_fail(string what);
    soft_errors++;
    if (first_soft_fault == "")
      first_soft_fault = $sformatf("at %0.3f ns: %s", $realtime, what);
    fail(what);
  endfunction

  // edges of a run, 0 sampling the setup phase of its SOFT_RESET write
  function automatic int soft_edge(realtime at);
    return $rtoi($floor((at - soft_reference) / APB_PERIOD + 0.0001)) - SOFT_LEAD;
  endfunction

  function automatic realtime soft_edge_time(int number);
    return soft_reference + (number + SOFT_LEAD) * APB_PERIOD;
  endfunction

  // the first edge with the write's access phase at the pins
  // the master moves its pins a drive time after the edge, so the values here are those that the edge samples
  always @(posedge PCLK)
    if (soft_window && first_access < 0 && PSEL === 1'b1 && PENABLE === 1'b1 && PWRITE === 1'b1
        && PADDR === ADDRESS_SOFT_RESET && PWDATA[0] === 1'b1)
      first_access = soft_edge($realtime);

  // every core reset pulse while RST_N is high must come from a SOFT_RESET write, one at most from each, and last
  // its full length
  always @(negedge dut.core_reset_source_n) begin : pulse_start
    if (RST_N === 1'b1) begin
      pulse_open = 1'b1;
      pulse_fall = $realtime;
      if (!soft_window) begin
        soft_fail($sformatf("a core reset pulse that no SOFT_RESET write started (%s)", soft_case));
      end else begin
        run_pulses++;
        if (run_pulses == 1)
          run_pulse_fall = $realtime;
        else
          soft_fail($sformatf("a second core reset pulse from one SOFT_RESET write, %s", soft_case));
      end
    end
  end

  always @(posedge dut.core_reset_source_n) begin : pulse_end
    realtime width;
    if (pulse_open) begin
      pulse_open = 1'b0;
      width = $realtime - pulse_fall;
      core_pulses++;
      if (width < shortest_pulse)
        shortest_pulse = width;
      if (width > longest_pulse)
        longest_pulse = width;
      if (width < SOFT_CYCLES * APB_PERIOD - PULSE_TOLERANCE || width > SOFT_CYCLES * APB_PERIOD + PULSE_TOLERANCE) begin
        wrong_pulses++;
        soft_fail($sformatf("a core reset pulse of %0.3f ns (%0.2f PCLK cycles) from the soft reset, %s", width,
                            width / APB_PERIOD, soft_case));
      end
    end
  end

  // one SOFT_RESET write with PRESETn asserted at the given edge and offset
  task automatic soft_run(int edge_number, realtime offset);
    realtime drive;
    realtime returned;
    realtime read_sampled [$];
    bit [7:0] read_value [$];
    bit [7:0] data;
    bit [7:0] value;
    bit completed;
    bit write_completed;
    bit started;
    int start;
    int done;
    int expected_done;
    int release_edge;
    int index;
    string outcome;
    drive = $urandom_range(2000, 16000) / 1000.0;
    soft_case = $sformatf("PRESETn %0.1f ns after the edge that samples the setup phase of the SOFT_RESET write",
                          edge_number * APB_PERIOD + offset);
    run_pulses = 0;
    run_pulse_fall = -1.0;
    first_access = -1;
    @(posedge PCLK);
    soft_reference = $realtime;
    soft_window = 1'b1;
    fork
      begin
        repeat (SOFT_LEAD - 1) @(posedge PCLK);
        apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, drive, data, write_completed);
        returned = $realtime;
      end
      begin
        // an offset of 0 drops PRESETn in the time step of the edge itself
        repeat (SOFT_LEAD + edge_number) @(posedge PCLK);
        if (offset > 0.0)
          #(offset);
        PRESETn = 1'b0;
        #(SOFT_PRESETN_LENGTH);
        PRESETn = 1'b1;
        presetn_rise = $realtime;
      end
    join
    soft_runs++;

    // SOFT_RESET reads, each taking its value at the edge before the one that completes it
    for (int read = 0; read < SOFT_READS; read++) begin
      realtime begun;
      @(posedge PCLK);
      begun = $realtime;
      apb_transfer(1'b0, ADDRESS_SOFT_RESET, 8'h00, 5.0, data, completed);
      if (!completed) begin
        soft_fail($sformatf("a SOFT_RESET read did not complete, %s", soft_case));
        break;
      end
      if ($realtime - 5.0 - begun > 2.0 * APB_PERIOD + PULSE_TOLERANCE)
        waited_reads++;
      read_sampled.push_back($realtime - 5.0 - APB_PERIOD);
      read_value.push_back(data);
      if (data === 8'h00 && !pulse_open)
        break;
    end
    if (pulse_open)
      soft_fail($sformatf("the core resets are still asserted after SOFT_RESET reads 0, %s", soft_case));
    if (read_value.size() == 0 || read_value[read_value.size() - 1] !== 8'h00)
      soft_fail($sformatf("SOFT_RESET never read 0 after the write, %s", soft_case));

    // a whole soft reset from the first edge of the access phase, or none without one
    started = (run_pulses != 0);
    start = started ? soft_edge(run_pulse_fall) : -100;
    if (started && (run_pulse_fall - soft_edge_time(start) > PULSE_TOLERANCE))
      soft_fail($sformatf("the core resets asserted %0.1f ns after a PCLK edge, %s", run_pulse_fall - soft_edge_time(start),
                          soft_case));
    if (first_access >= 0 && !started)
      soft_fail($sformatf("the write's access phase at edge %0d started no soft reset, %s", first_access, soft_case));
    if (first_access < 0 && started)
      soft_fail($sformatf("a soft reset at edge %0d from a write that had no access phase, %s", start, soft_case));
    if (first_access >= 0 && started && start != first_access)
      soft_fail($sformatf("the soft reset started at edge %0d, the access phase at edge %0d, %s", start, first_access,
                          soft_case));

    // a completed write started its soft reset at the edge that completes it, unless the bridge was still leaving
    // PRESETn at its setup phase, which its 2-flop synchronizer ends at the third edge after the release
    done = soft_edge(returned - drive);
    release_edge = soft_edge(presetn_rise) + 1;
    expected_done = 1;
    if (presetn_rise < soft_edge_time(0) && release_edge + 3 > expected_done)
      expected_done = release_edge + 3;
    if (write_completed) begin
      soft_completed++;
      outcome = (done == 1) ? "done" : $sformatf("done+%0d", done - 1);
      if (!started)
        soft_fail($sformatf("a completed SOFT_RESET write started no soft reset, %s", soft_case));
      if (done != expected_done)
        soft_fail($sformatf("the SOFT_RESET write completed at edge %0d, edge %0d expected, %s", done, expected_done,
                            soft_case));
      if (started && start != done) begin
        late_completed++;
        if (done != expected_done || presetn_rise >= soft_edge_time(0))
          soft_fail($sformatf("the soft reset started at edge %0d and the write completed at edge %0d, %s", start,
                              done, soft_case));
      end
      if (release_edge == 0 && presetn_rise < soft_edge_time(0) && done == 3)
        first_after_presetn++;
    end else if (started) begin
      cut_started++;
      outcome = "started";
    end else begin
      cut_none++;
      outcome = "none";
    end
    if (!soft_map.exists(edge_number))
      soft_map[edge_number] = "";
    soft_map[edge_number] = {soft_map[edge_number], " ", outcome};

    // SOFT_RESET reads 1 from the edge after the start up to the edge that ends the soft reset
    foreach (read_sampled[i]) begin
      bit expected;
      int sampled;
      sampled = soft_edge(read_sampled[i]);
      expected = started && sampled > start && sampled <= start + SOFT_CYCLES;
      if (read_value[i] !== {7'd0, expected})
        soft_fail($sformatf("SOFT_RESET reads 0x%02h with its value taken at edge %0d, the soft reset from edge %0d, %s",
                            read_value[i], sampled, start, soft_case));
      if (expected)
        active_reads++;
    end
    if (started)
      for (int i = 0; i < REGISTERS; i++)
        current[i] = 8'h00;
    soft_window = 1'b0;

    // a core register after the soft reset
    index = soft_runs % REGISTERS;
    @(posedge PCLK);
    apb_transfer(1'b0, REGISTER_ADDRESS[index], 8'h00, 5.0, data, completed);
    if (!completed || data !== current[index])
      soft_fail($sformatf("%s reads 0x%02h (completed %b) after the soft reset, 0x%02h expected, %s", REGISTER_NAME[index],
                          data, completed, current[index], soft_case));
    value = next_value(index, soft_runs);
    @(posedge PCLK);
    apb_transfer(1'b1, REGISTER_ADDRESS[index], value, 5.0, data, completed);
    if (!completed)
      soft_fail($sformatf("a write of 0x%02h to %s did not complete, %s", value, REGISTER_NAME[index], soft_case));
    @(posedge PCLK);
    apb_transfer(1'b0, REGISTER_ADDRESS[index], 8'h00, 5.0, data, completed);
    if (!completed || data !== value)
      soft_fail($sformatf("%s reads 0x%02h (completed %b) after a write of 0x%02h, %s", REGISTER_NAME[index], data,
                          completed, value, soft_case));
    current[index] = value;
  endtask

  initial begin : main
    realtime drive;
    realtime offset;
    int index;
    bit [7:0] value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("period_ns=%f", ref_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (!(ref_period > 1.0) || passes < 1) begin
      $display("PRESET WRITE FAIL: CLK_REF period %0.3f ns, %0d passes", ref_period, passes);
      $error("bad settings");
      $finish;
    end
    void'($urandom(seed));
    $display("preset_write: seed %0d, CLK_REF %0.3f ns, %0d passes over %0d PCLK edges", seed, ref_period, passes, EDGES);
    for (int i = 0; i < REGISTERS; i++) begin
      current[i] = 8'h00;
      written[i][8'h00] = 1'b1;
    end
    clocks_on = 1'b1;

    // resets
    #(200.0);
    PRESETn = 1'b1;
    #($urandom_range(1, 20) + 0.5);
    RST_N = 1'b1;
    wait (HOLD === 1'b0);
    repeat (4) @(posedge PCLK);

    // PRESETn falls on a grid over each PCLK cycle of the handshake and just before and after each edge. The
    // edges move within the grid with the master's drive time.
    for (int pass = 0; pass < passes; pass++) begin
      for (int edge_index = 0; edge_index < EDGES; edge_index++)
        for (int point = 0; point < GRID_OFFSETS + 2; point++) begin
          drive = $urandom_range(2000, 16000) / 1000.0;
          if (point < GRID_OFFSETS)
            offset = APB_PERIOD * edge_index + (point == 0 ? 0.1 : point * APB_PERIOD / GRID_OFFSETS);
          else
            offset = APB_PERIOD * (edge_index + 1) - drive + (point == GRID_OFFSETS ? -0.2 : 0.2);
          index = (runs + pass) % REGISTERS;
          value = (runs == 0) ? 8'h05 : next_value(index, runs);
          run_once(index, value, offset, drive);
        end
      $display("pass %0d done at %0.1f us: %0d runs, %0d register bus accesses", pass + 1, $realtime / 1000.0, runs,
               accesses);
    end

    // every register holds a value that was written to it, or its reset value
    for (int i = 0; i < REGISTERS; i++) begin
      apb_read(REGISTER_ADDRESS[i], value);
      if (!written[i].exists(value))
        fail($sformatf("%s reads 0x%02h, which was never written to it", REGISTER_NAME[i], value));
      else if (value !== current[i])
        fail($sformatf("%s reads 0x%02h, 0x%02h when last read", REGISTER_NAME[i], value, current[i]));
    end

    // PRESETn swept over the SOFT_RESET write, from before its setup phase to the end of its soft reset, on and
    // either side of every edge
    foreach (SOFT_EDGE[i])
      for (int point = 0; point < SOFT_OFFSETS; point++)
        soft_run(SOFT_EDGE[i], SOFT_OFFSET[point]);
    $display("soft reset pass done at %0.1f us: %0d runs, %0d soft resets", $realtime / 1000.0, soft_runs,
             soft_completed + cut_started);
    foreach (SOFT_EDGE[i])
      $display("soft reset with PRESETn at edge %0d, offsets %0.1f to %0.1f ns:%s", SOFT_EDGE[i], SOFT_OFFSET[0],
               SOFT_OFFSET[SOFT_OFFSETS - 1], soft_map[SOFT_EDGE[i]]);
    if (soft_completed == 0 || cut_started == 0 || cut_none == 0)
      soft_fail($sformatf("the sweep missed an outcome: %0d completed, %0d cut short with a soft reset, %0d with none",
                          soft_completed, cut_started, cut_none));
    if (first_after_presetn == 0)
      soft_fail("no SOFT_RESET write set up at the first edge after PRESETn completed");
    if (active_reads == 0 || waited_reads == 0)
      soft_fail($sformatf("%0d SOFT_RESET reads while the soft reset ran, %0d with wait states after PRESETn",
                          active_reads, waited_reads));

    $display("traffic: %0d writes under PRESETn, %0d completed, %0d cut short and performed, %0d cut short and dropped",
             runs, completed_writes, cut_performed, cut_dropped);
    $display("traffic: %0d register bus accesses, %0d that no transfer started, %0d repeated", accesses,
             foreign_accesses, repeated_accesses);
    $display("pulses: %0d SOFT_RESET writes under PRESETn, %0d completed, %0d cut short with a whole soft reset, %0d with none",
             soft_runs, soft_completed, cut_started, cut_none);
    $display("pulses: %0d completed after their soft reset started, as the bridge left PRESETn, %0d of them set up at the first edge after it",
             late_completed, first_after_presetn);
    $display("pulses: %0d core reset pulses, %0d not %0d PCLK cycles long, from %0.3f to %0.3f ns", core_pulses,
             wrong_pulses, SOFT_CYCLES, shortest_pulse, longest_pulse);
    $display("pulses: %0d SOFT_RESET reads after PRESETn while the soft reset ran, %0d reads with wait states", active_reads,
             waited_reads);
    if (cut_performed + cut_dropped == 0)
      fail("PRESETn cut no write short");
    if (errors == 0) begin
      $display("PRESET WRITE PASS");
    end else if (foreign_accesses != 0) begin
      $display("PRESET WRITE FAIL: %0d register bus accesses that no transfer started, the first %s (%0d errors)",
               foreign_accesses, first_foreign, errors);
      $error("PRESETn write check failed");
    end else if (soft_errors != 0) begin
      $display("PRESET WRITE FAIL: soft reset under PRESETn, %0d of %0d errors, the first %s", soft_errors, errors,
               first_soft_fault);
      $error("PRESETn soft reset check failed");
    end else begin
      $display("PRESET WRITE FAIL: %0d errors", errors);
      $error("PRESETn write check failed");
    end
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $display("PRESET WRITE FAIL: time-out after %0.0f us", timeout_us);
    $error("time-out");
    $finish;
  end

endmodule
