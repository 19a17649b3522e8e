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

  logic [15:0] fail_data = '0;
  logic fail_valid = 1'b0;
  logic [7:0] apb_address = '0;
  logic [7:0] apb_wdata = '0;
  logic apb_select = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;

  fba_top dut (
    .FAIL_D    (fail_data),
    .FAIL_V    (fail_valid),
    .FCLK      (fclk),
    .RD_D      (),
    .RD_V      (),
    .HOLD      (),
    .ABORT     (),
    .RCLK      (),
    .PCLK      (pclk),
    .PRESETn   (1'b1),
    .PSEL      (apb_select),
    .PENABLE   (apb_enable),
    .PWRITE    (apb_write),
    .PADDR     (apb_address),
    .PWDATA    (apb_wdata),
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

  // pin windows of the shift, against SCAN_CLK at the constraints' reference register (scan_arrival_ns after the pin)
  realtime scan_arrival_ns = 0.0;
  realtime input_hold_ns = 5.0;
  realtime input_setup_ns = 16.0;
  realtime output_setup_ns = 16.0;
  realtime output_hold_ns = 0.0;
  // the passes drive the inputs at the two ends of their window unless told otherwise
  realtime drive_early_ns = 5.0;
  realtime drive_late_ns = 16.0;

  // every input change is held to the window; a change before the first edge of a pass has no edge to refer to
  realtime scan_rise_time = -1.0;
  bit inputs_judged = 1'b0;
  int input_changes = 0;
  int input_errors = 0;

  always @(posedge scan_clock)
    scan_rise_time = $realtime;

`ifdef SCAN_SITE
  wire [CHAINS-1:0] shift_inputs = scan_in;
`else
  wire [CHAINS+16+1+8+8+3-1:0] shift_inputs = {scan_in, fail_data, fail_valid, apb_address, apb_wdata, apb_select,
                                                apb_enable, apb_write};
`endif

  always @(shift_inputs) begin
    realtime after;
    if (inputs_judged) begin
      input_changes++;
      after = $realtime - scan_rise_time - scan_arrival_ns;
      if (after < input_hold_ns - 0.0005 || after > input_setup_ns + 0.0005) begin
        input_errors++;
        if (input_errors <= 5)
          fail($sformatf("inputs changed %0.3f ns after SCAN_CLK reached the reference register, outside %0.1f to %0.1f ns",
                         after, input_hold_ns, input_setup_ns));
      end
    end
  end

  // the functional inputs toggle at random through the shift
  task automatic drive_inputs(int cycle);
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern(k, cycle);
`ifndef SCAN_SITE
    fail_data = 16'($urandom());
    fail_valid = 1'($urandom());
    apb_address = 8'($urandom());
    apb_wdata = 8'($urandom());
    {apb_select, apb_enable, apb_write} = 3'($urandom());
`endif
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // one shift of every chain with the inputs driven drive_ns after SCAN_CLK reaches the reference register
  task automatic shift_pass(string label, realtime drive_ns);
    int longest;
    int total;
    realtime start;
    logic [CHAINS-1:0] seen [];
    int marker_seen [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    int unsteady;
    int pass_errors;

    pass_errors = errors;
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] > longest)
        longest = length[k];
    total = longest + TAIL;
    seen = new[total];
    unsteady = 0;

    // cycle c is captured at the rising edge start + c * SCAN_PERIOD, and its data is driven a period before;
    // the output of cycle c is strobed output_setup_ns before the next reference edge and must hold until it
    start = $realtime + 2.0 * SCAN_PERIOD;
    fork
      begin : clock
        for (int cycle = 0; cycle < total; cycle++) begin
          wait_until(start + cycle * SCAN_PERIOD);
          scan_clock = 1'b1;
          inputs_judged = 1'b1;
          #(SCAN_PERIOD / 2.0);
          scan_clock = 1'b0;
        end
      end
      begin : drive
        for (int cycle = 0; cycle < total; cycle++) begin
          wait_until(start + (cycle - 1) * SCAN_PERIOD + scan_arrival_ns + drive_ns);
          drive_inputs(cycle);
        end
      end
      begin : strobe
        for (int cycle = 0; cycle < total; cycle++) begin
          wait_until(start + cycle * SCAN_PERIOD + scan_arrival_ns - output_setup_ns);
          seen[cycle] = scan_out;
          wait_until(start + cycle * SCAN_PERIOD + scan_arrival_ns + output_hold_ns - 0.001);
          if (scan_out !== seen[cycle]) begin
            unsteady++;
            if (unsteady <= 5)
              fail($sformatf("%s: SCAN_OUT moved from %b to %b inside its window before edge %0d", label, seen[cycle], scan_out,
                             cycle));
          end
        end
      end
    join
    inputs_judged = 1'b0;
    #(SCAN_PERIOD);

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
      $display("chain %0d (%s): %0d registers, %0d shift cycles described, marker out after %0d, %0d bits compared, %0d differ, %0d unknown",
               k, label, registers[k], length[k], marker_seen[k], total - length[k], mismatches[k], unknown[k]);
      if (marker_seen[k] != length[k] || mismatches[k] != 0 || unknown[k] != 0)
        fail($sformatf("%s: chain %0d does not shift its pattern through in %0d cycles", label, k, length[k]));
    end
    $display("pass %s: inputs %0.3f ns after SCAN_CLK at the reference register (%0.3f ns after the pin), %0d errors", label,
             drive_ns, scan_arrival_ns + drive_ns, errors - pass_errors);
  endtask

  initial begin : main
    // for the timing-check judge of a run with delays, since the resets are tied off from the start
    $display("RESET released at 0.000 ns");
    void'($value$plusargs("scan_arrival_ns=%f", scan_arrival_ns));
    void'($value$plusargs("drive_early_ns=%f", drive_early_ns));
    void'($value$plusargs("drive_late_ns=%f", drive_late_ns));
    read_chains();
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %s, the chain description is missing or incomplete", LEVEL);
      $fatal(1, "scan shift check cannot run");
    end

    #(SCAN_PERIOD);
    shift_pass("hold end", drive_early_ns);
    shift_pass("setup end", drive_late_ns);
    $display("inputs: %0d changes inside the shift, %0d outside %0.1f to %0.1f ns after the reference edge", input_changes,
             input_errors, input_hold_ns, input_setup_ns);
    if (input_changes == 0)
      fail("no input change was judged");

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains, both ends of the input window", LEVEL, CHAINS);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %s, %0d errors", LEVEL, errors);
      $fatal(1, "scan shift check failed");
    end
  end

  initial begin : watchdog
    #(2.0e7);
    $display("SCAN SHIFT FAIL: %s, time-out", LEVEL);
    $fatal(1, "time-out");
  end

endmodule
