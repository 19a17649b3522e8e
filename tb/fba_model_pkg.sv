package fba_model_pkg;

  localparam int SITES = 4;
  localparam int ROWS = 256;
  localparam int COLUMNS = 128;
  localparam int NIBBLES = COLUMNS / 4;
  localparam int BITMAP_BYTES = ROWS * COLUMNS / 8;
  localparam int SITE_BYTES = BITMAP_BYTES + 2 * ROWS + 2 * COLUMNS;

  // site register offsets
  localparam bit [4:0] SITE_XOR_LO = 5'h0D;
  localparam bit [4:0] SITE_XOR_HI = 5'h0E;
  localparam bit [4:0] SITE_SPARE_ROWS = 5'h10;
  localparam bit [4:0] SITE_SPARE_COLS = 5'h11;
  localparam bit [4:0] SITE_STATUS = 5'h12;
  localparam bit [4:0] SITE_MR_ROWS_LO = 5'h13;
  localparam bit [4:0] SITE_MR_ROWS_HI = 5'h14;
  localparam bit [4:0] SITE_MR_COLS = 5'h15;
  localparam bit [4:0] SITE_QUEUE_PEAK = 5'h16;
  localparam bit [4:0] SITE_COLUMNS = 5'h17;

  // one run of the tester's stream under one header; the tester splits it into bursts
  class burst_segment;
    bit [3:0] mask;
    bit [12:0] start;
    bit [12:0] step;
    bit [15:0] data [$];
    int headers_only;
    int burst_limit;
    int gap;
    int lead;
  endclass

  class site_model;

    bit [3:0] select [13];
    bit [12:0] xor_mask;
    bit [7:0] spare_rows;
    bit [7:0] spare_columns;

    bit [COLUMNS-1:0] bitmap [ROWS];
    bit [7:0] row_count [ROWS];
    bit row_flag [ROWS];
    bit [8:0] column_count [COLUMNS];
    bit column_flag [COLUMNS];
    int must_repair_rows;
    int must_repair_columns;
    bit unrepairable;
    bit range_error;

    int vectors;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 13; i++)
        select[i] = 4'(i);
      xor_mask = '0;
      spare_rows = '0;
      spare_columns = '0;
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < ROWS; r++) begin
        bitmap[r] = '0;
        row_count[r] = '0;
        row_flag[r] = 1'b0;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        column_count[c] = '0;
        column_flag[c] = 1'b0;
      end
      must_repair_rows = 0;
      must_repair_columns = 0;
      unrepairable = 1'b0;
      range_error = 1'b0;
      vectors = 0;
    endfunction

    function bit [12:0] map(bit [12:0] logical);
      bit [12:0] physical;
      for (int i = 0; i < 13; i++)
        physical[i] = ((select[i] <= 12) ? logical[select[i]] : 1'b0) ^ xor_mask[i];
      return physical;
    endfunction

    function bit evaluate();
      if (must_repair_rows > int'(spare_rows) || must_repair_columns > int'(spare_columns))
        unrepairable = 1'b1;
      return unrepairable;
    endfunction

    // returns 1 when this vector made the site unrepairable
    function bit accumulate(bit [12:0] logical, bit [3:0] vector);
      bit [12:0] physical;
      int row;
      int nibble;
      bit [3:0] old;
      bit [3:0] fresh;
      bit was_unrepairable;

      was_unrepairable = unrepairable;
      physical = map(logical);
      row = int'(physical[12:5]);
      nibble = int'(physical[4:0]);
      vectors++;

      if (nibble >= NIBBLES) begin
        range_error = 1'b1;
        return 1'b0;
      end

      old = bitmap[row][4*nibble +: 4];
      fresh = vector & ~old;
      bitmap[row][4*nibble +: 4] = old | vector;

      if (fresh != 0) begin
        row_count[row] = row_count[row] + 8'($countones(fresh));
        if (row_count[row] > spare_columns && !row_flag[row]) begin
          row_flag[row] = 1'b1;
          must_repair_rows++;
        end
        for (int i = 0; i < 4; i++) begin
          if (fresh[i]) begin
            column_count[4*nibble+i] = column_count[4*nibble+i] + 9'd1;
            if (column_count[4*nibble+i] > 9'(spare_rows) && !column_flag[4*nibble+i]) begin
              column_flag[4*nibble+i] = 1'b1;
              must_repair_columns++;
            end
          end
        end
      end

      return evaluate() && !was_unrepairable;
    endfunction

    function void write_register(bit [4:0] offset, bit [7:0] data);
      if (offset <= 5'h0C)
        select[offset] = data[3:0];
      else if (offset == SITE_XOR_LO)
        xor_mask[7:0] = data;
      else if (offset == SITE_XOR_HI)
        xor_mask[12:8] = data[4:0];
      else if (offset == SITE_SPARE_ROWS)
        spare_rows = data;
      else if (offset == SITE_SPARE_COLS)
        spare_columns = data;
      void'(evaluate());
    endfunction

    // expected read value, or -1 where the model does not decide it
    function int read_register(bit [4:0] offset);
      bit [8:0] rows;
      rows = 9'(must_repair_rows);
      if (offset <= 5'h0C)
        return int'(select[offset]);
      case (offset)
        SITE_XOR_LO:     return int'(xor_mask[7:0]);
        SITE_XOR_HI:     return int'(xor_mask[12:8]);
        SITE_SPARE_ROWS: return int'(spare_rows);
        SITE_SPARE_COLS: return int'(spare_columns);
        SITE_STATUS:     return int'({range_error, 1'b0, unrepairable});
        SITE_MR_ROWS_LO: return int'(rows[7:0]);
        SITE_MR_ROWS_HI: return int'(rows[8]);
        SITE_MR_COLS:    return must_repair_columns & 8'hFF;
        SITE_QUEUE_PEAK: return -1;
        SITE_COLUMNS:    return COLUMNS;
        default:         return 0;
      endcase
    endfunction

    function void stream(ref byte unsigned bytes [$]);
      for (int r = 0; r < ROWS; r++)
        for (int b = 0; b < COLUMNS / 8; b++)
          bytes.push_back(bitmap[r][8*b +: 8]);
      for (int r = 0; r < ROWS; r++) begin
        bytes.push_back(row_count[r]);
        bytes.push_back({7'b0, row_flag[r]});
      end
      for (int c = 0; c < COLUMNS; c++) begin
        bytes.push_back(column_count[c][7:0]);
        bytes.push_back({6'b0, column_flag[c], column_count[c][8]});
      end
    endfunction

  endclass

  class chip_model;

    site_model site [SITES];

    bit previous_valid;
    bit in_burst;
    int beat_number;
    bit [12:0] pending_start;
    bit [12:0] address;
    bit [12:0] step;
    bit [3:0] mask;
    bit [3:0] header_mask;

    int data_beats;

    function new();
      for (int s = 0; s < SITES; s++)
        site[s] = new();
      reset();
    endfunction

    // any core reset: the sweep clears the bitmaps and the registers take their reset values
    function void reset();
      for (int s = 0; s < SITES; s++)
        site[s].reset();
      previous_valid = 1'b1;
      in_burst = 1'b0;
      beat_number = 0;
      pending_start = '0;
      address = '0;
      step = '0;
      mask = '0;
      header_mask = '0;
    endfunction

    function void clear();
      for (int s = 0; s < SITES; s++)
        site[s].clear();
    endfunction

    // one FCLK capture at the pins; returns the sites that this beat made unrepairable in bits 3:0
    // and, in bit 4, whether it was a data beat
    function bit [SITES:0] capture(bit valid, bit [15:0] data, bit in_reset);
      bit [SITES:0] outcome;
      outcome = '0;

      if (in_reset) begin
        previous_valid = 1'b1;
        in_burst = 1'b0;
        return outcome;
      end

      if (!valid) begin
        previous_valid = 1'b0;
        return outcome;
      end

      if (!previous_valid) begin
        in_burst = 1'b1;
        beat_number = 0;
      end
      previous_valid = 1'b1;
      if (!in_burst)
        return outcome;

      if (beat_number == 0) begin
        pending_start = data[12:0];
        beat_number = 1;
      end else if (beat_number == 1) begin
        step = {data[11], data[11:0]};
        mask = data[15:12];
        header_mask = mask;
        address = pending_start;
        beat_number = 2;
      end else begin
        data_beats++;
        outcome[SITES] = 1'b1;
        for (int s = 0; s < SITES; s++)
          if (mask[s] && data[4*s +: 4] != 0)
            outcome[s] = site[s].accumulate(address, data[4*s +: 4]);
        address = address + step;
      end
      return outcome;
    endfunction

    // the bench reads the model through functions; Verilator 5.046 kept stale copies of members read directly
    function int beats();
      return data_beats;
    endfunction

    function bit [3:0] mask_in_force();
      return header_mask;
    endfunction

    function bit site_unrepairable(int index);
      return site[index].unrepairable;
    endfunction

    function int site_vectors(int index);
      return site[index].vectors;
    endfunction

    function bit any_unrepairable();
      for (int s = 0; s < SITES; s++)
        if (site[s].unrepairable)
          return 1'b1;
      return 1'b0;
    endfunction

    function void stream(ref byte unsigned bytes [$]);
      bytes.delete();
      for (int s = 0; s < SITES; s++)
        site[s].stream(bytes);
    endfunction

  endclass

endpackage
