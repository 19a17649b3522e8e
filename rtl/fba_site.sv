module fba_site #(
  parameter int COLUMNS = 128
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        beat_valid,
  input  logic [12:0] beat_addr,
  input  logic [3:0]  beat_vector,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [4:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,
  input  logic        reg_clear,
  input  logic        reg_stream,
  output logic        rd_valid,
  output logic [7:0]  rd_data,
  output logic        rd_last,
  input  logic        rd_ready,
  output logic        stat_hold,
  output logic        stat_idle,
  output logic        stat_unrepairable
);

  logic             reset_n;
  logic [1:0]       unused_scan_in;
  logic [6:0]       unused_count_bits;

  // queue and map
  logic             queue_empty;
  logic             head_valid;
  logic [12:0]      head_addr;
  logic [3:0]       head_vector;
  logic             head_ready;
  logic [7:0]       head_row;
  logic [4:0]       head_nibble;
  logic             head_in_range;
  logic [4:0]       queue_peak;
  logic             queue_overflow;

  // bank pipeline
  logic             sweep_start;
  logic             sweep_active;
  logic [7:0]       sweep_row;
  logic             m_valid;
  logic [7:0]       m_row;
  logic             m_count_from_r;
  logic             m_count_from_d;
  logic             d_valid;
  logic [7:0]       d_row;
  logic [4:0]       d_column_group;
  logic [3:0]       d_new_bits;
  logic             d_count_from_r;
  logic             d_count_from_d;
  logic             range_error;
  logic             busy;
  logic             pipeline_busy;
  logic [3:0]       bank_clock;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0]       bank_read;
  logic [3:0][7:0]  bank_address;
  logic [31:0]      bank_write_data;
  logic [3:0][31:0] bank_read_data;

  // counts
  logic             count_read;
  logic [7:0]       count_read_address;
  logic [15:0]      count_read_data;
  logic             count_write;
  logic [7:0]       count_write_address;
  logic [15:0]      count_write_data;
  logic [8:0]       must_repair_rows;
  logic [7:0]       must_repair_columns;
  logic             step_pending;
  logic [8:0]       row_word;
  logic [9:0]       column_word;

  // readout
  logic             stream_running;
  logic [3:0]       stream_bank_read;
  logic             stream_count_read;
  logic [7:0]       stream_row;
  logic [7:0]       stream_next_row;
  logic [6:0]       stream_column;
  logic [31:0]      stream_word;

  // registers
  logic [12:0][3:0] map_select;
  logic [12:0]      map_invert;
  logic [7:0]       spare_rows;
  logic [7:0]       spare_columns;

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;
  assign unused_scan_in = scan_in;

  reset_sync u_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  site_queue u_site_queue (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .clear       (sweep_start),
    .beat_valid  (beat_valid),
    .beat_addr   (beat_addr),
    .beat_vector (beat_vector),
    .head_ready  (head_ready),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_vector (head_vector),
    .empty       (queue_empty),
    .hold        (stat_hold),
    .peak        (queue_peak),
    .overflow    (queue_overflow)
  );

  site_map #(
    .COLUMNS (COLUMNS)
  ) u_site_map (
    .logical  (head_addr),
    .select   (map_select),
    .invert   (map_invert),
    .row      (head_row),
    .nibble   (head_nibble),
    .in_range (head_in_range)
  );

  site_bank #(
    .COLUMNS (COLUMNS)
  ) u_site_bank (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .raw_reset_n     (core_rst_n),
    .scan_en         (scan_en),
    .clear_request   (reg_clear),
    .stream_running  (stream_running),
    .head_valid      (head_valid),
    .head_row        (head_row),
    .head_nibble     (head_nibble),
    .head_vector     (head_vector),
    .head_in_range   (head_in_range),
    .head_ready      (head_ready),
    .stream_read     (stream_bank_read),
    .stream_row      (stream_row),
    .stream_word     (stream_word),
    .bank_clock      (bank_clock),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_read       (bank_read),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .sweep_start     (sweep_start),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .m_valid         (m_valid),
    .m_row           (m_row),
    .m_count_from_r  (m_count_from_r),
    .m_count_from_d  (m_count_from_d),
    .d_valid         (d_valid),
    .d_row           (d_row),
    .d_column_group  (d_column_group),
    .d_new_bits      (d_new_bits),
    .d_count_from_r  (d_count_from_r),
    .d_count_from_d  (d_count_from_d),
    .range_error     (range_error),
    .busy            (busy),
    .pipeline_busy   (pipeline_busy)
  );

  site_count #(
    .COLUMNS (COLUMNS)
  ) u_site_count (
    .clock               (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .sweep_start         (sweep_start),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .m_valid             (m_valid),
    .m_row               (m_row),
    .m_count_from_r      (m_count_from_r),
    .m_count_from_d      (m_count_from_d),
    .d_valid             (d_valid),
    .d_row               (d_row),
    .d_column_group      (d_column_group),
    .d_new_bits          (d_new_bits),
    .d_count_from_r      (d_count_from_r),
    .d_count_from_d      (d_count_from_d),
    .spare_rows          (spare_rows),
    .spare_columns       (spare_columns),
    .stream_running      (stream_running),
    .stream_count_read   (stream_count_read),
    .stream_row          (stream_row),
    .stream_next_row     (stream_next_row),
    .stream_column       (stream_column),
    .row_word            (row_word),
    .column_word         (column_word),
    .count_read          (count_read),
    .count_read_address  (count_read_address),
    .count_read_data     (count_read_data[8:0]),
    .count_write         (count_write),
    .count_write_address (count_write_address),
    .count_write_data    (count_write_data),
    .must_repair_rows    (must_repair_rows),
    .must_repair_columns (must_repair_columns),
    .unrepairable        (stat_unrepairable),
    .step_pending        (step_pending)
  );

  site_stream #(
    .COLUMNS (COLUMNS)
  ) u_site_stream (
    .clock         (core_clk),
    .reset_n       (reset_n),
    .start         (reg_stream),
    .clear_request (reg_clear),
    .sweep_active  (sweep_active),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .running       (stream_running),
    .bank_read     (stream_bank_read),
    .count_read    (stream_count_read),
    .fetch_row     (stream_row),
    .next_row      (stream_next_row),
    .column        (stream_column),
    .bank_word     (stream_word),
    .row_word      (row_word),
    .column_word   (column_word)
  );

  site_regs #(
    .COLUMNS (COLUMNS)
  ) u_site_regs (
    .clock               (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .reg_sel             (reg_sel),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .unrepairable        (stat_unrepairable),
    .queue_overflow      (queue_overflow),
    .range_error         (range_error),
    .busy                (busy),
    .must_repair_rows    (must_repair_rows),
    .must_repair_columns (must_repair_columns),
    .queue_peak          (queue_peak),
    .map_select          (map_select),
    .map_invert          (map_invert),
    .spare_rows          (spare_rows),
    .spare_columns       (spare_columns)
  );

  // bitmap banks and row counts
  bank_ram u_bank0 (
    .clock      (bank_clock[0]),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  bank_ram u_bank1 (
    .clock      (bank_clock[1]),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  bank_ram u_bank2 (
    .clock      (bank_clock[2]),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .read       (bank_read[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  bank_ram u_bank3 (
    .clock      (bank_clock[3]),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .read       (bank_read[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  count_ram u_count (
    .clock         (core_clk),
    .read          (count_read),
    .read_address  (count_read_address),
    .read_data     (count_read_data),
    .write         (count_write),
    .write_address (count_write_address),
    .write_data    (count_write_data)
  );

  // the count ram word holds the count and flag in bits 8:0 and zeros above
  assign unused_count_bits = count_read_data[15:9];

  // idle status
  // a beat, CLEAR or readout pulse drops it at once, so that it never lags them
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= queue_empty & !beat_valid & !pipeline_busy & !step_pending & !busy & !reg_clear & !reg_stream;
    end
  end

endmodule
