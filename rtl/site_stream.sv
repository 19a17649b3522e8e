module site_stream #(
  parameter int COLUMNS = 128
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        clear_request,
  input  logic        sweep_active,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [7:0]  rd_data,
  output logic        rd_last,
  output logic        running,

  output logic [3:0]  bank_read,
  output logic        count_read,
  output logic [7:0]  fetch_row,
  output logic [7:0]  next_row,
  output logic [6:0]  column,
  input  logic [31:0] bank_word,
  input  logic [8:0]  row_word,
  input  logic [9:0]  column_word
);

  localparam int ROW_BYTES = COLUMNS / 8;
  localparam int SLOTS = 4;
  localparam logic [1:0] BITMAP = 2'd0;
  localparam logic [1:0] ROW_COUNTS = 2'd1;
  localparam logic [1:0] COLUMN_COUNTS = 2'd2;

  // position of the next byte to fetch
  logic [1:0] section;
  logic [7:0] index;
  logic [3:0] offset;
  logic       fetched_all;
  logic       item_end;
  logic       section_end;
  logic       last_byte;
  logic       issue;
  logic       take;
  logic [2:0] pending;

  // fetch, first and return stages
  logic       fetch_valid;
  logic [1:0] fetch_section;
  logic [1:0] fetch_lane;
  logic       fetch_last;
  logic       first_valid;
  logic [1:0] first_section;
  logic [1:0] first_lane;
  logic [6:0] first_column;
  logic       first_last;
  logic       return_valid;
  logic [1:0] return_section;
  logic [1:0] return_lane;
  logic       return_last;
  logic [7:0] return_byte;

  assign column = first_column;

  // output slots, slot 0 drives the port
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_last;
  logic [7:0]       slot_data [SLOTS];
  logic [SLOTS-1:0] shifted_valid;
  logic [SLOTS-1:0] shifted_last;
  logic [7:0]       shifted_data [SLOTS];
  logic [SLOTS-1:0] slot_write;

  assign take = slot_valid[0] & rd_ready;

  // fetch order: bitmap rows, then row counts, then column counts
  always_comb begin
    if (section == BITMAP) begin
      item_end = offset == 4'(ROW_BYTES - 1);
    end else begin
      item_end = offset[0];
    end
  end

  always_comb begin
    if (section == COLUMN_COUNTS) begin
      section_end = index == 8'(COLUMNS - 1);
    end else begin
      section_end = index == 8'hff;
    end
  end

  assign last_byte = (section == COLUMN_COUNTS) & item_end & section_end;

  // every byte in flight has a slot waiting for it
  assign issue = running & !fetched_all & (pending < 3'(SLOTS));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      fetched_all <= 1'b0;
      section <= BITMAP;
      index <= 8'h00;
      offset <= 4'h0;
      pending <= 3'd0;
    end else begin
      // a finished readout leaves index and offset at 0
      if (start & !clear_request & !running & !sweep_active) begin
        running <= 1'b1;
        fetched_all <= 1'b0;
        section <= BITMAP;
      end else begin
        if (take & slot_last[0]) begin
          running <= 1'b0;
        end
        if (issue) begin
          if (!item_end) begin
            offset <= offset + 4'h1;
          end else begin
            offset <= 4'h0;
            if (!section_end) begin
              index <= index + 8'h01;
            end else begin
              index <= 8'h00;
              section <= section + 2'd1;
              fetched_all <= last_byte;
            end
          end
        end
      end
      pending <= pending + 3'(issue) - 3'(take);
    end
  end

  // fetch stage, which addresses the rams
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      bank_read <= 4'b0000;
      count_read <= 1'b0;
      first_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      bank_read <= {4{issue & (section == BITMAP)}} & (4'b0001 << offset[3:2]);
      count_read <= issue & (section == ROW_COUNTS);
      first_valid <= fetch_valid;
      return_valid <= first_valid;
    end
  end

  always_ff @(posedge clock) begin
    fetch_row <= index;
    fetch_section <= section;
    fetch_lane <= offset[1:0];
    fetch_last <= last_byte;
    first_section <= fetch_section;
    first_lane <= fetch_lane;
    first_column <= fetch_row[6:0];
    first_last <= fetch_last;
    return_section <= first_section;
    return_lane <= first_lane;
    return_last <= first_last;
  end

  assign next_row = index;

  // returned byte
  always_comb begin
    case (return_section)
      BITMAP: begin
        return_byte = bank_word[8 * return_lane +: 8];
      end
      ROW_COUNTS: begin
        return_byte = return_lane[0] ? {7'b0000000, row_word[8]} : row_word[7:0];
      end
      default: begin
        return_byte = return_lane[0] ? {6'b000000, column_word[9:8]} : column_word[7:0];
      end
    endcase
  end

  // output slots shift towards slot 0 as bytes are taken
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    if (slot < SLOTS - 1) begin : g_inner
      assign shifted_valid[slot] = take ? slot_valid[slot + 1] : slot_valid[slot];
      assign shifted_last[slot] = take ? slot_last[slot + 1] : slot_last[slot];
      assign shifted_data[slot] = take ? slot_data[slot + 1] : slot_data[slot];
    end else begin : g_outer
      assign shifted_valid[slot] = slot_valid[slot] & !take;
      assign shifted_last[slot] = slot_last[slot];
      assign shifted_data[slot] = slot_data[slot];
    end

    if (slot == 0) begin : g_head
      assign slot_write[slot] = return_valid & !shifted_valid[slot];
    end else begin : g_tail
      assign slot_write[slot] = return_valid & !shifted_valid[slot] & shifted_valid[slot - 1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_last <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_data[slot] <= 8'h00;
      end
    end else begin
      slot_valid <= shifted_valid | slot_write;
      slot_last <= (shifted_last & ~slot_write) | ({SLOTS{return_last}} & slot_write);
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_data[slot] <= slot_write[slot] ? return_byte : shifted_data[slot];
      end
    end
  end

  assign rd_valid = slot_valid[0];
  assign rd_data = slot_data[0];
  assign rd_last = slot_last[0];

endmodule
