`timescale 1ns/1ps

module fclk_start_tb;

  import fba_model_pkg::*;

  localparam bit [7:0] ADDR_SOFT_RESET = 8'h02;
  localparam bit [7:0] ADDR_CMD = 8'h10;
  localparam bit [7:0] ADDR_CORE_STATUS = 8'h11;
  localparam bit [7:0] ADDR_HEADER_MASK = 8'h12;
  localparam bit [7:0] ADDR_SITE = 8'h80;
  localparam bit [7:0] CMD_READOUT = 8'h02;
  localparam realtime FAST_PERIOD = 10.0;
  localparam realtime APB_PERIOD = 40.0;
  localparam realtime RST_N_LENGTH = 100.0;
  localparam int SOFT_RESET_CYCLES = 32;
  localparam int SWEEP_CYCLES = 300;
  localparam int MARGIN_CYCLES = 100;
  localparam bit [12:0] BURST_STEP = 13'd32;
  localparam bit [3:0] BURST_MASK = 4'hF;
  localparam int BURST_BEATS = 6;
  localparam bit [15:0] BURST_DATA = 16'h1111;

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
  realtime timeout_us = 2000.0;
  bit clocks_on = 1'b0;

  int errors = 0;
  int case_errors = 0;
  string failed_cases = "";

  function automatic void fail(string what);
    errors++;
    case_errors++;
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

  // FCLK starts with a rising edge and stops after a whole period, low
  bit fclk_on = 1'b0;
  bit fclk_running = 1'b0;

  initial begin : fail_clock
    forever begin
      wait (fclk_on);
      fclk_running = 1'b1;
      while (fclk_on) begin
        FCLK = 1'b1;
        #(FAST_PERIOD / 2.0);
        FCLK = 1'b0;
        #(FAST_PERIOD / 2.0);
      end
      fclk_running = 1'b0;
    end
  end

  task automatic start_fclk();
    #($urandom_range(500, 9500) / 1000.0);
    fclk_on = 1'b1;
    wait (fclk_running);
  endtask

  task automatic stop_fclk();
    fclk_on = 1'b0;
    wait (!fclk_running);
  endtask

  // reference model, fed from the pins
  chip_model model;
  bit model_live = 1'b0;

  always @(posedge FCLK)
    if (model_live)
      void'(model.capture(FAIL_V, FAIL_D, 1'b0));

  // tester
  bit hold_sampled = 1'b1;
  int hold_credit = 0;
  int beats_left = 0;
  int position = 0;
  bit [12:0] burst_address = '0;
  int pauses = 0;
  realtime header_launch = -1.0;

  always @(posedge RCLK) begin : hold_sample
    bit previous;
    previous = hold_sampled;
    hold_sampled = (HOLD !== 1'b0);
    if (hold_sampled && !previous)
      hold_credit = 4;
  end

  // a burst that meets HOLD stops within the allowed beats and restarts with its header
  function automatic void tester_step(output bit valid, output bit [15:0] data);
    bit allowed;
    valid = 1'b0;
    data = '0;
    if (beats_left == 0)
      return;

    allowed = !hold_sampled;
    if (hold_sampled && position != 0 && hold_credit > 0) begin
      allowed = 1'b1;
      hold_credit--;
    end
    if (!allowed) begin
      if (position != 0)
        pauses++;
      position = 0;
      return;
    end

    valid = 1'b1;
    if (position == 0) begin
      data = {3'b000, burst_address};
      if (header_launch < 0.0)
        header_launch = $realtime;
      position = 1;
    end else if (position == 1) begin
      data = {BURST_MASK, BURST_STEP[11:0]};
      position = 2;
    end else begin
      data = BURST_DATA;
      burst_address = burst_address + BURST_STEP;
      beats_left--;
      if (beats_left == 0)
        position = 0;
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

  // APB master, which samples the slave half a PCLK cycle before the rising edge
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

  // HOLD waits
  task automatic wait_hold_high(realtime limit, string label);
    realtime begun;
    begun = $realtime;
    while (!hold_sampled) begin
      @(posedge RCLK);
      if ($realtime - begun > limit) begin
        fail($sformatf("%s: HOLD not sampled high within %0.0f ns", label, limit));
        return;
      end
    end
  endtask

  task automatic wait_hold_low(realtime limit, string label, output bit fell);
    realtime begun;
    begun = $realtime;
    fell = 1'b0;
    while (hold_sampled) begin
      @(posedge RCLK);
      if ($realtime - begun > limit) begin
        fail($sformatf("%s: HOLD still high after %0.0f ns", label, limit));
        return;
      end
    end
    fell = 1'b1;
  endtask

  // after a reset FCLK is left as it stands for the sweep time and its margin, then runs idle until HOLD falls
  task automatic wait_hold_after_reset(realtime released, string label, output bit fell);
    realtime deadline;
    realtime fclk_started;
    bit was_running;
    deadline = released + (SWEEP_CYCLES + MARGIN_CYCLES) * ref_period;
    was_running = fclk_running;
    fclk_started = -1.0;
    fell = 1'b0;
    while (hold_sampled && $realtime < deadline)
      @(posedge RCLK);
    if (hold_sampled) begin
      start_fclk();
      fclk_started = $realtime;
      wait_hold_low(20000.0, label, fell);
      if (!fell)
        return;
    end
    fell = 1'b1;
    if (was_running)
      $display("HOLD fell %0.1f core cycles after the %s, FCLK running", ($realtime - released) / ref_period, label);
    else if (fclk_started < 0.0)
      $display("HOLD fell %0.1f core cycles after the %s, FCLK still", ($realtime - released) / ref_period, label);
    else
      $display("HOLD fell %0.1f core cycles after the %s, FCLK started idle at %0.1f", ($realtime - released) / ref_period,
               label, (fclk_started - released) / ref_period);
  endtask

  task automatic send_burst(bit [12:0] start);
    header_launch = -1.0;
    burst_address = start;
    position = 0;
    beats_left = BURST_BEATS;
    if (!fclk_running)
      start_fclk();
    while (beats_left != 0 || position != 0)
      @(posedge FCLK);
    repeat (8) @(posedge FCLK);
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

  function automatic string byte_place(int index);
    int site;
    int offset;
    site = index / SITE_BYTES;
    offset = index % SITE_BYTES;
    if (offset < BITMAP_BYTES)
      return $sformatf("site %0d bitmap row %0d columns %0d to %0d", site, offset / (COLUMNS / 8),
                       8 * (offset % (COLUMNS / 8)), 8 * (offset % (COLUMNS / 8)) + 7);
    offset -= BITMAP_BYTES;
    if (offset < 2 * ROWS)
      return $sformatf("site %0d row %0d %s", site, offset / 2, (offset % 2) ? "flags" : "count");
    offset -= 2 * ROWS;
    return $sformatf("site %0d column %0d %s", site, offset / 2, (offset % 2) ? "flags" : "count");
  endfunction

  task automatic readout_check(string label);
    byte unsigned expected [$];
    int mismatches;
    bit fell;
    received.delete();
    collecting = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    wait_hold_high(2000.0, {label, " readout"});
    wait_hold_low(600000.0, {label, " readout"}, fell);
    collecting = 1'b0;
    model.stream(expected);
    mismatches = 0;
    for (int i = 0; i < received.size() && i < expected.size(); i++)
      if (received[i] != expected[i]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: %s reads 0x%02h, model 0x%02h", label, byte_place(i), received[i], expected[i]));
      end
    if (received.size() != expected.size())
      fail($sformatf("%s: readout has %0d bytes, model %0d", label, received.size(), expected.size()));
    $display("readout: %s, %0d bytes, %0d differ from the model", label, received.size(), mismatches);
  endtask

  task automatic status_check(string label);
    bit [7:0] value;
    int expected;
    apb_read(ADDR_CORE_STATUS, value);
    if (value[1])
      fail($sformatf("%s: CORE_STATUS 0x%02h has FIFO_OVERFLOW set", label, value));
    if (value[2] !== model.any_unrepairable())
      fail($sformatf("%s: CORE_STATUS 0x%02h, ABORT bit against the model's %b", label, value, model.any_unrepairable()));
    apb_read(ADDR_HEADER_MASK, value);
    if (value !== {4'h0, model.mask_in_force()})
      fail($sformatf("%s: HEADER_MASK reads 0x%02h, model 0x%02h", label, value, model.mask_in_force()));
    for (int site = 0; site < SITES; site++) begin
      apb_read(ADDR_SITE + 8'(32 * site) + 8'(SITE_STATUS), value);
      expected = model.site[site].read_register(SITE_STATUS);
      if (value !== 8'(expected))
        fail($sformatf("%s: site %0d STATUS reads 0x%02h, model 0x%02h", label, site, value, expected));
      apb_read(ADDR_SITE + 8'(32 * site) + 8'(SITE_QUEUE_PEAK), value);
      if (model.site_vectors(site) > 0 && value == 8'h00)
        fail($sformatf("%s: site %0d QUEUE_PEAK reads 0 after %0d vectors", label, site, model.site_vectors(site)));
    end
    if (ABORT !== model.any_unrepairable())
      fail($sformatf("%s: ABORT is %b, model %b", label, ABORT, model.any_unrepairable()));
  endtask

  // one case, with the burst at the first HOLD low and a readout
  task automatic run_case(string label, realtime released, bit [12:0] start);
    bit fell;
    int beats_before;
    case_errors = 0;
    beats_before = model.beats();
    wait_hold_high(2000.0, label);
    wait_hold_after_reset(released, label, fell);
    if (fell) begin
      send_burst(start);
      $display("burst after the %s: header at %0.1f ns, %0d data beats in the model, %0d pauses", label, header_launch,
               model.beats() - beats_before, pauses);
      #(500.0);
      readout_check(label);
      status_check(label);
    end
    if (case_errors != 0)
      failed_cases = (failed_cases == "") ? {"after the ", label} : {failed_cases, " and after the ", label};
    stop_fclk();
  endtask

  initial begin : main
    realtime released;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ref_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (!(ref_period > 1.0)) begin
      $display("FCLK START FAIL: CLK_REF period %0.3f ns", ref_period);
      $error("bad period");
      $finish;
    end
    void'($urandom(seed));
    $display("fclk_start: seed %0d, CLK_REF %0.3f ns", seed, ref_period);
    model = new();
    clocks_on = 1'b1;

    // power-up with FCLK running, the reference for the two cases
    fclk_on = 1'b1;
    #(200.0);
    PRESETn = 1'b1;
    #($urandom_range(1, 20) + 0.5);
    RST_N = 1'b1;
    released = $realtime;
    model_live = 1'b1;
    run_case("power-up reset", released, 13'h0043);

    // RST_N with FCLK still
    RST_N = 1'b0;
    model.reset();
    #(RST_N_LENGTH);
    RST_N = 1'b1;
    released = $realtime;
    run_case("RST_N release", released, 13'h0A05);

    // soft reset with FCLK still, written in BUF
    apb_write(ADDR_SOFT_RESET, 8'h01);
    model.reset();
    released = $realtime + SOFT_RESET_CYCLES * APB_PERIOD;
    run_case("soft reset", released, 13'h1B1C);

    if (errors == 0) begin
      $display("FCLK START PASS");
    end else begin
      $display("FCLK START FAIL: %0d errors, the burst is wrong %s", errors, failed_cases);
      $error("FCLK start check failed");
    end
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    #(timeout_us * 1000.0);
    $display("FCLK START FAIL: time-out after %0.0f us", timeout_us);
    $error("time-out");
    $finish;
  end

endmodule
