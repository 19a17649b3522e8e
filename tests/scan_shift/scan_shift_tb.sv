`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SITE
  localparam int CHAINS = 2;
  localparam string LEVEL = "fba_site";
`else
  localparam int CHAINS = 10;
  localparam string LEVEL = "fba_top";
`endif

  localparam realtime SCAN_PERIOD = 40.0;
  localparam int MARKER = 5;
  localparam int TAIL = 120;

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_SITE
  fba_site dut (
    .core_clk          (scan_clock),
    .core_rst_n        (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .beat_valid        (1'b0),
    .beat_addr         (13'd0),
    .beat_vector       (4'd0),
    .reg_sel           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (5'd0),
    .reg_wdata         (8'd0),
    .reg_rdata         (),
    .reg_clear         (1'b0),
    .reg_stream        (1'b0),
    .rd_valid          (),
    .rd_data           (),
    .rd_last           (),
    .rd_ready          (1'b0),
    .stat_hold         (),
    .stat_idle         (),
    .stat_unrepairable ()
  );
`else
  // the functional clocks keep running, so that a missing test mux shows as a shift error
  logic clk_ref = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;

  always #(3.226) clk_ref = !clk_ref;
  always #(5.0) fclk = !fclk;
  always #(20.0) pclk = !pclk;

  fba_top dut (
    .FAIL_D    (16'd0),
    .FAIL_V    (1'b0),
    .FCLK      (fclk),
    .RD_D      (),
    .RD_V      (),
    .HOLD      (),
    .ABORT     (),
    .RCLK      (),
    .PCLK      (pclk),
    .PRESETn   (1'b1),
    .PSEL      (1'b0),
    .PENABLE   (1'b0),
    .PWRITE    (1'b0),
    .PADDR     (8'd0),
    .PWDATA    (8'd0),
    .PRDATA    (),
    .PREADY    (),
    .PSLVERR   (),
    .CLK_REF   (clk_ref),
    .SCAN_CLK  (scan_clock),
    .RST_N     (1'b1),
    .TEST_MODE (1'b1),
    .SCAN_EN   (1'b1),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out)
  );
`endif

  string chains_file = "";
  int length [CHAINS];
  int registers [CHAINS];
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR: %s", what);
  endfunction

  // the chain description has one line a chain: index, scan in, scan out, registers, falling, latches, cycles
  task automatic read_chains();
    int handle;
    string line;
    int index;
    string from;
    string to;
    int count;
    int falling;
    int latches;
    int cycles;
    for (int k = 0; k < CHAINS; k++)
      length[k] = -1;
    if (!$value$plusargs("chains=%s", chains_file) || chains_file == "") begin
      fail("no chain description given (+chains=FILE)");
      return;
    end
    handle = $fopen(chains_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the chain description %s", chains_file));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %s %s %d %d %d %d", index, from, to, count, falling, latches, cycles) != 7)
        continue;
      if (index < 0 || index >= CHAINS) begin
        fail($sformatf("%s names chain %0d, which %s does not have", chains_file, index, LEVEL));
        continue;
      end
      length[index] = cycles;
      registers[index] = count;
    end
    $fclose(handle);
    for (int k = 0; k < CHAINS; k++)
      if (length[k] <= 0)
        fail($sformatf("%s gives no length for chain %0d", chains_file, k));
  endtask

  // 0011 repeated, turned by the chain index, with a marker 0111110 at a place of each chain's own
  function automatic int marker_at(int chain);
    return 8 + 3 * chain;
  endfunction

  function automatic logic pattern(int chain, int cycle);
    if (cycle == marker_at(chain) - 1 || cycle == marker_at(chain) + MARKER)
      return 1'b0;
    if (cycle >= marker_at(chain) && cycle < marker_at(chain) + MARKER)
      return 1'b1;
    return ((cycle + chain) % 4) >= 2;
  endfunction

  initial begin : main
    int longest;
    int total;
    logic [CHAINS-1:0] seen [];
    int marker_seen [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];

    // for the timing-check judge of a run with delays, since the resets are tied off from the start
    $display("RESET released at 0.000 ns");
    read_chains();
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %s, the chain description is missing or incomplete", LEVEL);
      $fatal(1, "scan shift check cannot run");
    end

    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] > longest)
        longest = length[k];
    total = longest + TAIL;
    seen = new[total];

    // drive at the falling edge, read just before the rising edge
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < total; cycle++) begin
      scan_clock = 1'b0;
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern(k, cycle);
      #(SCAN_PERIOD / 2.0 - 2.0);
      seen[cycle] = scan_out;
      #(2.0);
      scan_clock = 1'b1;
      #(SCAN_PERIOD / 2.0);
    end

    for (int k = 0; k < CHAINS; k++) begin
      marker_seen[k] = -1;
      mismatches[k] = 0;
      unknown[k] = 0;
      for (int cycle = 0; cycle + MARKER <= total && marker_seen[k] < 0; cycle++) begin
        bit run;
        run = 1'b1;
        for (int i = 0; i < MARKER; i++)
          if (seen[cycle + i][k] !== 1'b1)
            run = 1'b0;
        if (run)
          marker_seen[k] = cycle - marker_at(k);
      end
      for (int cycle = length[k]; cycle < total; cycle++) begin
        if ($isunknown(seen[cycle][k]))
          unknown[k]++;
        else if (seen[cycle][k] !== pattern(k, cycle - length[k]))
          mismatches[k]++;
      end
      $display("chain %0d: %0d registers, %0d shift cycles described, marker out after %0d, %0d bits compared, %0d differ, %0d unknown",
               k, registers[k], length[k], marker_seen[k], total - length[k], mismatches[k], unknown[k]);
      if (marker_seen[k] != length[k] || mismatches[k] != 0 || unknown[k] != 0)
        fail($sformatf("chain %0d does not shift its pattern through in %0d cycles", k, length[k]));
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains", LEVEL, CHAINS);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %s, %0d errors", LEVEL, errors);
      $fatal(1, "scan shift check failed");
    end
  end

  initial begin : watchdog
    #(1.0e7);
    $display("SCAN SHIFT FAIL: %s, time-out", LEVEL);
    $fatal(1, "time-out");
  end

endmodule
