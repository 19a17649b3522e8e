module fba_top (
  input  logic [15:0] FAIL_D,
  input  logic        FAIL_V,
  input  logic        FCLK,
  output logic [7:0]  RD_D,
  output logic        RD_V,
  output logic        HOLD,
  output logic        ABORT,
  output logic        RCLK,
  input  logic        PCLK,
  input  logic        PRESETn,
  input  logic        PSEL,
  input  logic        PENABLE,
  input  logic        PWRITE,
  input  logic [7:0]  PADDR,
  input  logic [7:0]  PWDATA,
  output logic [7:0]  PRDATA,
  output logic        PREADY,
  output logic        PSLVERR,
  input  logic        CLK_REF,
  input  logic        SCAN_CLK,
  input  logic        RST_N,
  input  logic        TEST_MODE,
  input  logic        SCAN_EN,
  input  logic [9:0]  SCAN_IN,
  output logic [9:0]  SCAN_OUT
);

  // clocks
  logic            ref_clock;
  logic            fast_clock;
  logic            fast_gated_clock;
  logic            pclk;
  logic            core_clock;
  logic            rclk_launch;
  logic            launch_phase;

  // resets
  logic            soft_reset_active;
  logic            core_reset_source_n;
  logic            core_reset_n;
  logic            fast_reset_n;
  logic            pclk_reset_n;
  logic            output_reset_n;

  // mode control
  logic            mode_write_request;
  logic            mode_write_value;
  logic            mode_write_acknowledge;
  logic            applied_mode;
  logic            issue_direct;
  logic            switch_busy;
  logic            switch_request;
  logic            ref_enable;
  logic            fast_enable;
  logic            clock_select;
  logic            fifo_clear;
  logic            drained;

  // fail stream
  logic [15:0]     intake_data;
  logic            intake_valid;
  logic            intake_first;
  logic [15:0]     retimed_data;
  logic            retimed_valid;
  logic            retimed_first;
  logic [16:0]     fifo_data;
  logic            fifo_empty;
  logic            fifo_closed;
  logic            fifo_read;
  logic            fifo_hold;
  logic            fifo_overflow;
  logic [3:0]      header_mask;
  logic            issue_busy;
  logic            pause;
  logic [3:0]      beat_valid;
  logic [15:0]     beat_vector;
  logic [12:0]     beat_addr;

  // register bus and operations
  logic [3:0]      reg_sel;
  logic            reg_write;
  logic [4:0]      reg_addr;
  logic [7:0]      reg_wdata;
  logic [3:0][7:0] reg_rdata;
  logic            cmd_clear;
  logic            cmd_readout;
  logic            core_busy;
  logic            hold;
  logic            hold_level;
  logic            abort_level;
  logic            site_clear;
  logic            site_stream;

  // readout and status
  logic [3:0]      rd_valid;
  logic [3:0][7:0] rd_data;
  logic [3:0]      rd_last;
  logic [3:0]      rd_ready;
  logic [7:0]      byte_data;
  logic            byte_valid;
  logic            readout_active;
  logic [3:0]      stat_hold;
  logic [3:0]      stat_idle;
  logic [3:0]      stat_unrepairable;
  logic [1:0]      unused_scan_in;

  // clock structure
  clock_mux u_clock_mux (
    .ref_clock_pin    (CLK_REF),
    .fast_clock_pin   (FCLK),
    .pclk_pin         (PCLK),
    .scan_clock       (SCAN_CLK),
    .test_mode        (TEST_MODE),
    .scan_en          (SCAN_EN),
    .rst_n            (RST_N),
    .ref_enable       (ref_enable),
    .fast_enable      (fast_enable),
    .select           (clock_select),
    .ref_clock        (ref_clock),
    .fast_clock       (fast_clock),
    .fast_gated_clock (fast_gated_clock),
    .pclk             (pclk),
    .core_clock       (core_clock)
  );

  // reset sources
  // TEST_MODE keeps the soft reset register, which is on a scan chain, off the core resets
  assign core_reset_source_n = RST_N && (!soft_reset_active || TEST_MODE);

  reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_reset_source_n),
    .test_mode   (TEST_MODE),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_fast_reset_sync (
    .clock       (fast_clock),
    .reset_n_in  (core_reset_source_n),
    .test_mode   (TEST_MODE),
    .reset_n_out (fast_reset_n)
  );

  reset_sync u_pclk_reset_sync (
    .clock       (pclk),
    .reset_n_in  (PRESETn),
    .test_mode   (TEST_MODE),
    .reset_n_out (pclk_reset_n)
  );

  // mode
  mode_ctrl u_mode_ctrl (
    .clock                  (ref_clock),
    .rst_n                  (RST_N),
    .test_mode              (TEST_MODE),
    .mode_write_request     (mode_write_request),
    .mode_write_value       (mode_write_value),
    .mode_write_acknowledge (mode_write_acknowledge),
    .drained                (drained),
    .applied_mode           (applied_mode),
    .switch_busy            (switch_busy),
    .switch_request         (switch_request),
    .ref_enable             (ref_enable),
    .fast_enable            (fast_enable),
    .select                 (clock_select),
    .fifo_clear             (fifo_clear)
  );

  // fail stream
  fail_intake u_fail_intake (
    .fast_clock       (fast_clock),
    .fast_gated_clock (fast_gated_clock),
    .reset_n          (fast_reset_n),
    .fail_data        (FAIL_D),
    .fail_valid       (FAIL_V),
    .beat_data        (intake_data),
    .beat_valid       (intake_valid),
    .beat_first       (intake_first),
    .retimed_data     (retimed_data),
    .retimed_valid    (retimed_valid),
    .retimed_first    (retimed_first)
  );

  beat_fifo u_beat_fifo (
    .write_clock    (fast_clock),
    .write_reset_n  (fast_reset_n),
    .scan_en        (SCAN_EN),
    .write_valid    (intake_valid),
    .write_first    (intake_first),
    .write_data     (intake_data),
    .clear          (fifo_clear),
    .direct_mode    (applied_mode),
    .reset_source_n (core_reset_source_n),
    .read_clock     (core_clock),
    .read_reset_n   (core_reset_n),
    .read           (fifo_read),
    .clear_errors   (site_clear),
    .read_data      (fifo_data),
    .empty          (fifo_empty),
    .write_closed   (fifo_closed),
    .hold           (fifo_hold),
    .overflow       (fifo_overflow)
  );

  beat_issue u_beat_issue (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .applied_mode (applied_mode),
    .direct_valid (retimed_valid),
    .direct_first (retimed_first),
    .direct_data  (retimed_data),
    .fifo_data    (fifo_data),
    .fifo_empty   (fifo_empty),
    .fifo_read    (fifo_read),
    .stat_hold    (stat_hold),
    .pause        (pause),
    .beat_valid   (beat_valid),
    .beat_vector  (beat_vector),
    .beat_addr    (beat_addr),
    .header_mask  (header_mask),
    .busy         (issue_busy),
    .direct       (issue_direct)
  );

  // flow control
  flow_ctrl u_flow_ctrl (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .launch_phase   (launch_phase),
    .direct_mode    (issue_direct),
    .stat_hold      (stat_hold),
    .stat_idle      (stat_idle),
    .header_mask    (header_mask),
    .fifo_hold      (fifo_hold),
    .fifo_empty     (fifo_empty),
    .fifo_closed    (fifo_closed),
    .issue_busy     (issue_busy),
    .cmd_clear      (cmd_clear),
    .cmd_readout    (cmd_readout),
    .readout_active (readout_active),
    .switch_request (switch_request),
    .hold           (hold),
    .site_clear     (site_clear),
    .site_stream    (site_stream),
    .drained        (drained),
    .pause          (pause),
    .busy           (core_busy)
  );

  // readout
  readout_merge u_readout_merge (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .launch_phase (launch_phase),
    .start        (site_stream),
    .site_valid   (rd_valid),
    .site_data    (rd_data),
    .site_last    (rd_last),
    .site_ready   (rd_ready),
    .byte_data    (byte_data),
    .byte_valid   (byte_valid),
    .active       (readout_active)
  );

  rclk_gen u_rclk_gen (
    .core_clock          (core_clock),
    .scan_clock          (SCAN_CLK),
    .test_mode           (TEST_MODE),
    .scan_en             (SCAN_EN),
    .rst_n               (RST_N),
    .core_reset_source_n (core_reset_source_n),
    .byte_data           (byte_data),
    .byte_valid          (byte_valid),
    .hold                (hold),
    .launch_phase        (launch_phase),
    .rclk_launch         (rclk_launch),
    .output_reset_n      (output_reset_n),
    .rd_data             (RD_D),
    .rd_valid            (RD_V),
    .hold_out            (HOLD),
    .hold_level          (hold_level),
    .rclk                (RCLK)
  );

  abort_ctrl u_abort_ctrl (
    .rst_n        (RST_N),
    .rclk_launch  (rclk_launch),
    .reset_n      (output_reset_n),
    .unrepairable (stat_unrepairable),
    .abort        (ABORT),
    .abort_level  (abort_level)
  );

  // registers
  apb_bridge u_apb_bridge (
    .pclk                   (pclk),
    .preset_n               (pclk_reset_n),
    .rst_n                  (RST_N),
    .psel                   (PSEL),
    .penable                (PENABLE),
    .pwrite                 (PWRITE),
    .paddr                  (PADDR),
    .pwdata                 (PWDATA),
    .prdata                 (PRDATA),
    .pready                 (PREADY),
    .pslverr                (PSLVERR),
    .mode_write_request     (mode_write_request),
    .mode_write_value       (mode_write_value),
    .mode_write_acknowledge (mode_write_acknowledge),
    .applied_mode           (applied_mode),
    .switch_busy            (switch_busy),
    .soft_reset_active      (soft_reset_active),
    .core_clock             (core_clock),
    .core_reset_n           (core_reset_n),
    .reg_sel                (reg_sel),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .cmd_clear              (cmd_clear),
    .cmd_readout            (cmd_readout),
    .core_busy              (core_busy),
    .fifo_overflow          (fifo_overflow),
    .abort                  (abort_level),
    .hold                   (hold_level),
    .header_mask            (header_mask)
  );

  // sites
  fba_site u_site0 (
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_source_n),
    .scan_en           (SCAN_EN),
    .test_mode         (TEST_MODE),
    .scan_in           (SCAN_IN[1:0]),
    .scan_out          (SCAN_OUT[1:0]),
    .beat_valid        (beat_valid[0]),
    .beat_addr         (beat_addr),
    .beat_vector       (beat_vector[3:0]),
    .reg_sel           (reg_sel[0]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata[0]),
    .reg_clear         (site_clear),
    .reg_stream        (site_stream),
    .rd_valid          (rd_valid[0]),
    .rd_data           (rd_data[0]),
    .rd_last           (rd_last[0]),
    .rd_ready          (rd_ready[0]),
    .stat_hold         (stat_hold[0]),
    .stat_idle         (stat_idle[0]),
    .stat_unrepairable (stat_unrepairable[0])
  );

  fba_site u_site1 (
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_source_n),
    .scan_en           (SCAN_EN),
    .test_mode         (TEST_MODE),
    .scan_in           (SCAN_IN[3:2]),
    .scan_out          (SCAN_OUT[3:2]),
    .beat_valid        (beat_valid[1]),
    .beat_addr         (beat_addr),
    .beat_vector       (beat_vector[7:4]),
    .reg_sel           (reg_sel[1]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata[1]),
    .reg_clear         (site_clear),
    .reg_stream        (site_stream),
    .rd_valid          (rd_valid[1]),
    .rd_data           (rd_data[1]),
    .rd_last           (rd_last[1]),
    .rd_ready          (rd_ready[1]),
    .stat_hold         (stat_hold[1]),
    .stat_idle         (stat_idle[1]),
    .stat_unrepairable (stat_unrepairable[1])
  );

  fba_site u_site2 (
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_source_n),
    .scan_en           (SCAN_EN),
    .test_mode         (TEST_MODE),
    .scan_in           (SCAN_IN[5:4]),
    .scan_out          (SCAN_OUT[5:4]),
    .beat_valid        (beat_valid[2]),
    .beat_addr         (beat_addr),
    .beat_vector       (beat_vector[11:8]),
    .reg_sel           (reg_sel[2]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata[2]),
    .reg_clear         (site_clear),
    .reg_stream        (site_stream),
    .rd_valid          (rd_valid[2]),
    .rd_data           (rd_data[2]),
    .rd_last           (rd_last[2]),
    .rd_ready          (rd_ready[2]),
    .stat_hold         (stat_hold[2]),
    .stat_idle         (stat_idle[2]),
    .stat_unrepairable (stat_unrepairable[2])
  );

  fba_site u_site3 (
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_source_n),
    .scan_en           (SCAN_EN),
    .test_mode         (TEST_MODE),
    .scan_in           (SCAN_IN[7:6]),
    .scan_out          (SCAN_OUT[7:6]),
    .beat_valid        (beat_valid[3]),
    .beat_addr         (beat_addr),
    .beat_vector       (beat_vector[15:12]),
    .reg_sel           (reg_sel[3]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata[3]),
    .reg_clear         (site_clear),
    .reg_stream        (site_stream),
    .rd_valid          (rd_valid[3]),
    .rd_data           (rd_data[3]),
    .rd_last           (rd_last[3]),
    .rd_ready          (rd_ready[3]),
    .stat_hold         (stat_hold[3]),
    .stat_idle         (stat_idle[3]),
    .stat_unrepairable (stat_unrepairable[3])
  );

  // the top's own chains are stitched in layout
  assign unused_scan_in = SCAN_IN[9:8];
  assign SCAN_OUT[9:8] = 2'b00;

endmodule
