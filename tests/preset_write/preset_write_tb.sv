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
  localparam int SOFT_EDGES_BEFORE = 2;
  localparam int SOFT_EDGES_AFTER = 34;
  localparam int SOFT_OFFSETS = 4;
  localparam realtime SOFT_OFFSET [SOFT_OFFSETS] = '{0.0, 0.2, APB_PERIOD / 2.0, APB_PERIOD - 0.2};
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
  realtime soft_start = -1.0;
  realtime pulse_fall = 0.0;
  bit pulse_open = 1'b0;
  bit soft_started = 1'b0;
  string soft_case = "outside the soft reset pass";
  string first_soft_fault = "";
  int soft_errors = 0;
  int soft_runs = 0;
  int soft_resets = 0;
  int edge_resets = 0;
  int core_pulses = 0;
  int wrong_pulses = 0;
  int active_reads = 0;

  function automatic void soft_fail(string what);
    soft_errors++;
    if (first_soft_fault == "")
      first_soft_fault = $sformatf("at %0.3f ns: %s", $realtime, what);
    fail(what);
  endfunction

  // every core reset pulse while RST_N is high must come from a SOFT_RESET write and last its full length
  always @(negedge dut.core_reset_source_n) begin : pulse_start
    if (RST_N === 1'b1) begin
      pulse_open = 1'b1;
      pulse_fall = $realtime;
      if (soft_start >= 0.0 && $realtime >= soft_start - PULSE_TOLERANCE && $realtime <= soft_start + PULSE_TOLERANCE)
        soft_started = 1'b1;
      else
        soft_fail($sformatf("a core reset pulse that no SOFT_RESET write started (%s)", soft_case));
    end
  end

  always @(posedge dut.core_reset_source_n) begin : pulse_end
    realtime width;
    if (pulse_open) begin
      pulse_open = 1'b0;
      width = $realtime - pulse_fall;
      core_pulses++;
      if (width < SOFT_CYCLES * APB_PERIOD - PULSE_TOLERANCE || width > SOFT_CYCLES * APB_PERIOD + PULSE_TOLERANCE) begin
        wrong_pulses++;
        soft_fail($sformatf("a core reset pulse of %0.3f ns (%0.2f PCLK cycles) from the soft reset, %s", width,
                            width / APB_PERIOD, soft_case));
      end
    end
  end

  // one SOFT_RESET write with PRESETn asserted at the given edge and offset from the edge that completes it
  task automatic soft_run(int edge_number, realtime offset);
    realtime drive;
    realtime write_edge;
    realtime sampled;
    bit [7:0] data;
    bit [7:0] value;
    bit completed;
    bit write_completed;
    bit expected;
    int index;
    drive = $urandom_range(2000, 16000) / 1000.0;
    soft_case = $sformatf("PRESETn at %0.1f ns from the edge that completes the SOFT_RESET write",
                          edge_number * APB_PERIOD + offset);
    soft_started = 1'b0;
    @(posedge PCLK);
    write_edge = $realtime + 2.0 * APB_PERIOD;
    soft_start = write_edge;
    fork
      apb_transfer(1'b1, ADDRESS_SOFT_RESET, 8'h01, drive, data, write_completed);
      begin
        // an offset of 0 drops PRESETn in the time step of the edge itself
        repeat (edge_number + SOFT_EDGES_BEFORE) @(posedge PCLK);
        if (offset > 0.0)
          #(offset);
        PRESETn = 1'b0;
        #(PRESETN_LENGTH);
        PRESETn = 1'b1;
      end
    join
    soft_runs++;
    if (write_completed && !soft_started)
      soft_fail($sformatf("a completed SOFT_RESET write started no soft reset, %s", soft_case));
    if (soft_started) begin
      soft_resets++;
      if (edge_number == 0 && offset == 0.0)
        edge_resets++;
      for (int i = 0; i < REGISTERS; i++)
        current[i] = 8'h00;
    end

    // SOFT_RESET reads 1 up to the end of the 32 cycles
    // the bridge takes the read value at the edge before the one that completes the read
    for (int read = 0; read < 40; read++) begin
      @(posedge PCLK);
      apb_transfer(1'b0, ADDRESS_SOFT_RESET, 8'h00, 5.0, data, completed);
      if (!completed) begin
        soft_fail($sformatf("a SOFT_RESET read did not complete, %s", soft_case));
        break;
      end
      sampled = $realtime - 5.0 - APB_PERIOD;
      expected = soft_started && sampled > write_edge + PULSE_TOLERANCE
                 && sampled < write_edge + SOFT_CYCLES * APB_PERIOD + PULSE_TOLERANCE;
      if (data !== {7'd0, expected})
        soft_fail($sformatf("SOFT_RESET reads 0x%02h %0.1f PCLK cycles after the write, %s", data,
                            (sampled - write_edge) / APB_PERIOD, soft_case));
      if (expected)
        active_reads++;
      else
        break;
    end
    if (pulse_open)
      soft_fail($sformatf("the core resets are still asserted after SOFT_RESET reads 0, %s", soft_case));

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
    soft_start = -1.0;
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

    // PRESETn swept over the soft reset, from 2 cycles before the edge that completes its write to 34 after
    for (int edge_number = -SOFT_EDGES_BEFORE; edge_number <= SOFT_EDGES_AFTER; edge_number++)
      for (int point = 0; point < SOFT_OFFSETS; point++)
        soft_run(edge_number, SOFT_OFFSET[point]);
    $display("soft reset pass done at %0.1f us: %0d runs, %0d soft resets", $realtime / 1000.0, soft_runs, soft_resets);
    if (edge_resets == 0)
      soft_fail("no soft reset started with PRESETn at the edge that completes its write");
    if (active_reads == 0)
      soft_fail("no SOFT_RESET read came after PRESETn while the soft reset ran");

    $display("traffic: %0d writes under PRESETn, %0d completed, %0d cut short and performed, %0d cut short and dropped",
             runs, completed_writes, cut_performed, cut_dropped);
    $display("traffic: %0d register bus accesses, %0d that no transfer started, %0d repeated", accesses,
             foreign_accesses, repeated_accesses);
    $display("pulses: %0d soft resets in %0d SOFT_RESET writes under PRESETn, %0d core reset pulses, %0d not %0d PCLK cycles long",
             soft_resets, soft_runs, core_pulses, wrong_pulses, SOFT_CYCLES);
    $display("pulses: %0d SOFT_RESET reads after PRESETn while the soft reset ran", active_reads);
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
