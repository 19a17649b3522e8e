module flow_ctrl (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       launch_phase,
  input  logic       direct_mode,
  input  logic [3:0] stat_hold,
  input  logic [3:0] stat_idle,
  input  logic [3:0] header_mask,
  input  logic       fifo_hold,
  input  logic       fifo_empty,
  input  logic       fifo_closed,
  input  logic       issue_busy,
  input  logic       cmd_clear,
  input  logic       cmd_readout,
  input  logic       readout_active,
  input  logic       switch_request,
  output logic       hold,
  output logic       site_clear,
  output logic       site_stream,
  output logic       drained,
  output logic       pause,
  output logic       busy
);

  typedef enum logic [2:0] {
    SWEEP  = 3'd0,
    IDLE   = 3'd1,
    WAIT   = 3'd2,
    DRAIN  = 3'd3,
    RUN    = 3'd4,
    FINISH = 3'd5
  } state_t;

  typedef enum logic [1:0] {
    OP_CLEAR   = 2'd0,
    OP_READOUT = 2'd1,
    OP_SWITCH  = 2'd2
  } operation_t;

  logic       switch_request_sync;
  logic       all_idle;
  logic       operation_done;
  logic       site_hold;
  logic       write_hold;
  logic       hold_next;
  state_t     state_q;
  operation_t operation_q;
  logic [4:0] count_q;
  logic       hold_q;
  logic       clear_q;
  logic       stream_q;
  logic       drained_q;

  sync_cell u_switch_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (switch_request),
    .data_out (switch_request_sync)
  );

  assign all_idle = &stat_idle;

  always_comb begin
    case (operation_q)
      OP_CLEAR: operation_done = all_idle;
      OP_READOUT: operation_done = !readout_active;
      default: operation_done = !switch_request_sync;
    endcase
  end

  // drain sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= SWEEP;
      operation_q <= OP_CLEAR;
      count_q <= 5'd7;
      clear_q <= 1'b0;
      stream_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      if (count_q != 5'd0) begin
        count_q <= count_q - 5'd1;
      end
      case (state_q)
        SWEEP: begin
          // the guard gives the sites time to report that their sweep has started
          if (count_q == 5'd0 && all_idle) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (cmd_clear) begin
            operation_q <= OP_CLEAR;
            count_q <= 5'd31;
            state_q <= WAIT;
          end else if (cmd_readout) begin
            operation_q <= OP_READOUT;
            count_q <= 5'd31;
            state_q <= WAIT;
          end else if (switch_request_sync) begin
            operation_q <= OP_SWITCH;
            count_q <= 5'd31;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (count_q == 5'd0) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (fifo_empty && !issue_busy && all_idle) begin
            clear_q <= operation_q == OP_CLEAR;
            stream_q <= operation_q == OP_READOUT;
            drained_q <= operation_q == OP_SWITCH;
            count_q <= 5'd7;
            state_q <= RUN;
          end
        end
        RUN: begin
          clear_q <= 1'b0;
          stream_q <= 1'b0;
          state_q <= FINISH;
        end
        // FINISH, and the unused codes
        default: begin
          if (count_q == 5'd0 && operation_done) begin
            drained_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // HOLD
  // the register moves only at core edges that RCLK_LAUNCH does not take, and the output register samples a settled value.
  // In BUF the sites' hold levels only stop beat_issue, so that the FIFO's beats count as work when HOLD falls.
  // In BUF HOLD also waits for the FIFO's write side, which leaves reset and clear only on FCLK edges.
  assign site_hold = direct_mode && |(stat_hold & header_mask);
  assign write_hold = !direct_mode && fifo_closed;
  assign hold_next = (state_q != IDLE) || fifo_hold || site_hold || write_hold || cmd_clear || cmd_readout || switch_request_sync;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_q <= 1'b1;
    end else if (launch_phase) begin
      hold_q <= hold_next;
    end
  end

  assign hold = hold_q;
  assign site_clear = clear_q;
  assign site_stream = stream_q;
  assign drained = drained_q;
  assign pause = (state_q == RUN) || (state_q == FINISH);
  // operation_q resets to OP_CLEAR and the sweep after a reset reads as busy
  assign busy = (state_q != IDLE) && (operation_q != OP_SWITCH);

endmodule
