`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RST_N_LENGTH = 100.0;
  localparam realtime APB_PERIOD = 40.0;
  localparam realtime PRESETN_LENGTH = 2.0 * APB_PERIOD;
  // RCLK is unknown until the launch divider is loaded after RST_N,
  // so the outputs are checked from 8 BUF core cycles after the last release
  localparam int SETTLE_CYCLES = 8;

  logic [15:0] FAIL_D = '0;
  logic FAIL_V = 1'b0;
  logic FCLK = 1'b0;
  wire [7:0] RD_D;
  wire RD_V;
  wire HOLD;
  wire ABORT;
  wire RCLK;
  logic PCLK = 1'b0;
  logic PRESETn = 1'b1;
  logic PSEL = 1'b0;
  logic PENABLE = 1'b0;
  logic PWRITE = 1'b0;
  logic [7:0] PADDR = '0;
  logic [7:0] PWDATA = '0;
  wire [7:0] PRDATA;
  wire PREADY;
  wire PSLVERR;
  logic CLK_REF = 1'b0;
  logic SCAN_CLK = 1'b0;
  logic RST_N = 1'b0;
  logic TEST_MODE = 1'b0;
  logic SCAN_EN = 1'b0;
  logic [9:0] SCAN_IN = '0;
  wire [9:0] SCAN_OUT;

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

  int seed = 1;
  string order = "rst_n_last";
  string fault = "none";
  int errors = 0;
  realtime ref_period = 6.451;
  realtime settle = 0.0;
  bit settings_ready = 1'b0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // clocks run from the start, each with its own phase
  initial begin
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

  initial begin
    #($urandom_range(100, 9900) / 1000.0);
    forever begin
      FCLK = 1'b1;
      #(5.0);
      FCLK = 1'b0;
      #(5.0);
    end
  end

  initial begin
    #($urandom_range(100, 39900) / 1000.0);
    forever begin
      PCLK = 1'b1;
      #(APB_PERIOD / 2.0);
      PCLK = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      SCAN_CLK = 1'b1;
      #(20.0);
      SCAN_CLK = 1'b0;
      #(20.0);
    end
  end

  // control outputs
  wire [5:0] control = {HOLD, ABORT, RD_V, RCLK, PREADY, PSLVERR};
  string control_name [6] = '{"PSLVERR", "PREADY", "RCLK", "RD_V", "ABORT", "HOLD"};

  realtime checked_from = 1.0e12;
  realtime known_since [6];
  int unknown_changes [6];
  realtime rst_n_release = -1.0;
  realtime presetn_release = -1.0;
  bit in_rst_n = 1'b0;
  bit in_presetn = 1'b0;

  initial
    for (int i = 0; i < 6; i++) begin
      known_since[i] = -1.0;
      unknown_changes[i] = 0;
    end

  // unknown control outputs, counted once the resets are over
  always @(control or in_rst_n or in_presetn) begin
    for (int i = 0; i < 6; i++) begin
      if (!$isunknown(control[i])) begin
        if (known_since[i] < 0.0)
          known_since[i] = $realtime;
      end else begin
        known_since[i] = -1.0;
        if ($realtime >= checked_from) begin
          unknown_changes[i]++;
          if (unknown_changes[i] <= 3)
            fail($sformatf("%s is %b after the resets", control_name[i], control[i]));
        end
      end
    end
  end

  task automatic check_asserted(string label);
    if (in_rst_n && (HOLD !== 1'b1 || RD_V !== 1'b0 || ABORT !== 1'b0))
      fail($sformatf("%s: HOLD %b RD_V %b ABORT %b while RST_N is asserted", label, HOLD, RD_V, ABORT));
    if (in_presetn && (PREADY !== 1'b0 || PSLVERR !== 1'b0))
      fail($sformatf("%s: PREADY %b PSLVERR %b while PRESETn is asserted", label, PREADY, PSLVERR));
  endtask

  initial begin : asserted_levels
    forever begin
      @(posedge PCLK);
      #(1.0);
      check_asserted("during reset");
    end
  end

  // RST_N is asserted from power-up, PRESETn at a time that the order sets
  task automatic apply_rst_n();
    if (fault == "no_rst_n") begin
      RST_N = 1'b1;
      return;
    end
    in_rst_n = 1'b1;
    #(1.0);
    check_asserted("RST_N asserted");
    #(RST_N_LENGTH - 1.0);
    in_rst_n = 1'b0;
    RST_N = 1'b1;
    rst_n_release = $realtime;
  endtask

  task automatic apply_presetn(realtime start);
    #(start);
    PRESETn = 1'b0;
    in_presetn = 1'b1;
    #(1.0);
    check_asserted("PRESETn asserted");
    #(PRESETN_LENGTH - 1.0);
    in_presetn = 1'b0;
    PRESETn = 1'b1;
    presetn_release = $realtime;
  endtask

  // APB reads after the resets keep PREADY and PSLVERR moving
  task automatic apb_read(bit [7:0] address, output bit [7:0] data);
    int waits;
    bit ready;
    @(posedge PCLK);
    #(5.0);
    PSEL = 1'b1;
    PENABLE = 1'b0;
    PWRITE = 1'b0;
    PADDR = address;
    @(posedge PCLK);
    #(5.0);
    PENABLE = 1'b1;
    waits = 0;
    forever begin
      @(negedge PCLK);
      ready = (PREADY === 1'b1);
      data = PRDATA;
      @(posedge PCLK);
      if (ready || ++waits > 2000)
        break;
    end
    if (!ready)
      fail($sformatf("APB read of 0x%02h never completed", address));
    #(5.0);
    PSEL = 1'b0;
    PENABLE = 1'b0;
  endtask

  initial begin : main
    bit [7:0] value;
    realtime released;
    realtime hold_fell;
    realtime presetn_start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("period_ns=%f", ref_period));
    if (!(ref_period > 1.0)) begin
      $display("RESET X FAIL: CLK_REF period %0.3f ns", ref_period);
      $fatal(1, "bad period");
    end
    settle = SETTLE_CYCLES * ref_period;
    void'($urandom(seed));
    settings_ready = 1'b1;
    $display("reset_x: seed %0d, resets %s, fault %s, CLK_REF %0.3f ns", seed, order, fault, ref_period);

    case (order)
      "rst_n_last": presetn_start = 0.0;
      "presetn_last": presetn_start = $urandom_range(21, 99);
      "presetn_late": presetn_start = RST_N_LENGTH + $urandom_range(10, 200);
      default: begin
        fail($sformatf("unknown reset order %s", order));
        presetn_start = 0.0;
      end
    endcase
    if (presetn_start == 0.0)
      PRESETn = 1'b0;
    fork
      apply_rst_n();
      apply_presetn(presetn_start);
    join
    released = $realtime;
    checked_from = released + settle;

    #(settle);
    for (int i = 0; i < 6; i++)
      if ($isunknown(control[i]))
        fail($sformatf("%s is %b %0.0f ns after the resets", control_name[i], control[i], settle));

    apb_read(8'h00, value);
    if (value !== 8'hFB)
      fail($sformatf("ID reads %b", value));
    hold_fell = -1.0;
    for (int i = 0; i < 2000 && hold_fell < 0; i++) begin
      #(ref_period);
      if (HOLD === 1'b0)
        hold_fell = $realtime;
    end
    if (hold_fell < 0)
      fail("HOLD did not fall after the resets");
    apb_read(8'h80 + 8'h17, value);
    if (value !== 8'd128)
      fail($sformatf("site 0 COLUMNS reads %b", value));
    apb_read(8'h11, value);
    apb_read(8'h03, value);
    #(2000.0);
    for (int i = 0; i < 6; i++)
      if ($isunknown(control[i]))
        fail($sformatf("%s is %b at the end", control_name[i], control[i]));

    $display("RST_N released at %0.3f ns, PRESETn at %0.3f ns, outputs checked from %0.3f ns to %0.3f ns",
             rst_n_release, presetn_release, checked_from, $realtime);
    if (hold_fell >= 0.0)
      $display("HOLD fell %0.1f core cycles after the RST_N release", (hold_fell - rst_n_release) / ref_period);
    for (int i = 5; i >= 0; i--)
      if (known_since[i] >= 0.0)
        $display("  %s known from %0.3f ns, %0d unknown values after the resets", control_name[i], known_since[i],
                 unknown_changes[i]);
      else
        $display("  %s unknown at the end, %0d unknown values after the resets", control_name[i], unknown_changes[i]);
    if (errors == 0) begin
      $display("RESET X PASS: resets %s", order);
      $finish;
    end else begin
      $display("RESET X FAIL: resets %s, %0d errors", order, errors);
      $fatal(1, "reset X check failed");
    end
  end

  initial begin : watchdog
    #(1.0e6);
    $display("RESET X FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
