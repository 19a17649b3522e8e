module mode_ctrl (
  input  logic clock,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mode_write_request,
  input  logic mode_write_value,
  output logic mode_write_acknowledge,
  input  logic drained,
  output logic applied_mode,
  output logic switch_busy,
  output logic switch_request,
  output logic ref_enable,
  output logic fast_enable,
  output logic select,
  output logic fifo_clear
);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    DRAIN    = 3'd1,
    GATE_OFF = 3'd2,
    SELECT   = 3'd3,
    CLEAR    = 3'd4,
    APPLY    = 3'd5,
    RELEASE  = 3'd6
  } step_t;

  logic       reset_level;
  logic [4:0] reset_delay_q;
  logic       reset_q;
  logic       reset_n;
  logic       request_sync;
  logic       acknowledge_q;
  logic       drained_sync;
  logic       wanted_q;
  logic       applied_q;
  logic       busy_q;
  logic       request_q;
  logic       ref_enable_q;
  logic       fast_enable_q;
  logic       select_q;
  logic       fifo_clear_q;
  step_t      step_q;
  logic [2:0] wait_q;

  // reset
  // RST_N is synchronized on both edges, and its assertion waits five more CLK_REF edges. The FCLK gate, which
  // takes RST_N at an FCLK edge through its own synchronizer, has shut by then, so the select moves with both
  // gated clocks low, as in a switch. The release is not delayed.
  sync_cell u_ref_reset_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (reset_level)
  );

  always_ff @(posedge clock) begin
    reset_delay_q <= {reset_delay_q[3:0], reset_level};
    reset_q <= reset_level || reset_delay_q[4];
  end

  assign reset_n = test_mode ? rst_n : reset_q;

  // mode write from PCLK
  // the handshake has no reset, so that a request taken just before the delayed reset is not taken again after it
  sync_cell u_request_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (mode_write_request),
    .data_out (request_sync)
  );

  sync_cell u_drained_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (drained),
    .data_out (drained_sync)
  );

  // requested mode
  // the value is held in PCLK for as long as the request is high, and is taken once per request, out of reset only
  always_ff @(posedge clock) begin
    if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end else if (reset_n) begin
      acknowledge_q <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wanted_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (request_sync && !acknowledge_q) begin
        wanted_q <= mode_write_value;
      end
      busy_q <= (step_q != IDLE) || (wanted_q != applied_q);
    end
  end

  // switch sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_q <= IDLE;
      wait_q <= 3'd0;
      applied_q <= 1'b0;
      request_q <= 1'b0;
      ref_enable_q <= 1'b1;
      fast_enable_q <= 1'b0;
      select_q <= 1'b0;
      fifo_clear_q <= 1'b0;
    end else begin
      if (wait_q != 3'd0) begin
        wait_q <= wait_q - 3'd1;
      end
      case (step_q)
        IDLE: begin
          if (wanted_q != applied_q) begin
            request_q <= 1'b1;
            step_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained_sync) begin
            if (applied_q) begin
              fast_enable_q <= 1'b0;
            end else begin
              ref_enable_q <= 1'b0;
            end
            wait_q <= 3'd7;
            step_q <= GATE_OFF;
          end
        end
        GATE_OFF: begin
          if (wait_q == 3'd0) begin
            select_q <= !applied_q;
            wait_q <= 3'd7;
            step_q <= SELECT;
          end
        end
        SELECT: begin
          if (wait_q == 3'd0) begin
            if (applied_q) begin
              ref_enable_q <= 1'b1;
            end else begin
              fast_enable_q <= 1'b1;
            end
            fifo_clear_q <= 1'b1;
            wait_q <= 3'd7;
            step_q <= CLEAR;
          end
        end
        CLEAR: begin
          // the FIFO stays cleared for the whole of DIR and is never written there
          if (wait_q == 3'd0) begin
            applied_q <= !applied_q;
            fifo_clear_q <= !applied_q;
            wait_q <= 3'd7;
            step_q <= APPLY;
          end
        end
        APPLY: begin
          if (wait_q == 3'd0) begin
            request_q <= 1'b0;
            step_q <= RELEASE;
          end
        end
        // RELEASE, and the unused code
        default: begin
          if (!drained_sync) begin
            step_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign mode_write_acknowledge = acknowledge_q;
  assign applied_mode = applied_q;
  assign switch_busy = busy_q;
  assign switch_request = request_q;
  assign ref_enable = ref_enable_q;
  assign fast_enable = fast_enable_q;
  assign select = select_q;
  assign fifo_clear = fifo_clear_q;

endmodule
