module apb_bridge (
  input  logic            pclk,
  input  logic            preset_n,
  input  logic            rst_n,
  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [7:0]      paddr,
  input  logic [7:0]      pwdata,
  output logic [7:0]      prdata,
  output logic            pready,
  output logic            pslverr,
  output logic            mode_write_request,
  output logic            mode_write_value,
  input  logic            mode_write_acknowledge,
  input  logic            applied_mode,
  input  logic            switch_busy,
  output logic            soft_reset_active,
  input  logic            core_clock,
  input  logic            core_reset_n,
  output logic [3:0]      reg_sel,
  output logic            reg_write,
  output logic [4:0]      reg_addr,
  output logic [7:0]      reg_wdata,
  input  logic [3:0][7:0] reg_rdata,
  output logic            cmd_clear,
  output logic            cmd_readout,
  input  logic            core_busy,
  input  logic            fifo_overflow,
  input  logic            abort,
  input  logic            hold,
  input  logic [3:0]      header_mask
);

  localparam logic [7:0] ID_VALUE = 8'hFB;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MODE = 8'h01;
  localparam logic [7:0] ADDRESS_SOFT_RESET = 8'h02;
  localparam logic [7:0] ADDRESS_CMD = 8'h10;
  localparam logic [7:0] ADDRESS_CORE_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_HEADER_MASK = 8'h12;

  typedef enum logic [1:0] {
    BUS_IDLE   = 2'd0,
    BUS_SELECT = 2'd1,
    BUS_READ   = 2'd2,
    BUS_ACK    = 2'd3
  } bus_step_t;

  logic            transfer_start;
  logic            transfer_done;
  logic            mode_write;
  logic            mode_raise;
  logic            soft_write;
  logic            soft_access;
  logic            pclk_register;
  logic            core_register;
  logic [7:0]      pclk_read_data;
  logic            acknowledge_sync;
  logic            core_ready_sync;
  logic            applied_mode_sync;
  logic            switch_busy_sync;
  logic            mode_acknowledge_sync;
  logic            started_q;
  logic            waiting_q;
  logic            request_q;
  logic            ready_q;
  logic            slverr_q;
  logic [7:0]      rdata_q;
  logic [7:0]      held_addr_q;
  logic [7:0]      held_wdata_q;
  logic            held_write_q;
  logic            mode_request_q;
  logic            mode_write_waiting_q;
  logic            mode_write_request_q;
  logic            mode_write_value_q;
  logic [1:0]      mode_pending_q;
  logic            soft_write_waiting_q;
  logic            timer_running;
  logic            timer_enable_q;
  logic            soft_active_q;
  logic [4:0]      soft_count_q;

  logic            request_sync;
  bus_step_t       bus_step_q;
  logic            acknowledge_q;
  logic            core_ready_q;
  logic [3:0]      reg_sel_q;
  logic            bus_write_q;
  logic [7:0]      bus_addr_q;
  logic [7:0]      bus_wdata_q;
  logic            cmd_clear_q;
  logic            cmd_readout_q;
  logic [7:0]      core_read_data;
  logic [7:0]      read_data_q;

  // synchronizers into PCLK
  // the acknowledge synchronizers reset high, and after PRESETn no request is raised until the true level has crossed
  sync_cell #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clock    (pclk),
    .reset_n  (preset_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_mode_acknowledge_sync (
    .clock    (pclk),
    .reset_n  (preset_n),
    .data_in  (mode_write_acknowledge),
    .data_out (mode_acknowledge_sync)
  );

  sync_cell u_core_ready_sync (
    .clock    (pclk),
    .reset_n  (preset_n),
    .data_in  (core_ready_q),
    .data_out (core_ready_sync)
  );

  // the mode status synchronizers have no reset because they follow CLK_REF state that PRESETn leaves alone.
  // MODE then reads correctly in the first cycle after PRESETn.
  sync_cell u_applied_mode_sync (
    .clock    (pclk),
    .reset_n  (1'b1),
    .data_in  (applied_mode),
    .data_out (applied_mode_sync)
  );

  sync_cell u_switch_busy_sync (
    .clock    (pclk),
    .reset_n  (1'b1),
    .data_in  (switch_busy),
    .data_out (switch_busy_sync)
  );

  // address decode
  // a transfer starts on PSEL rather than on its setup phase, because the setup phase can fall in the last
  // cycles of the bridge reset and the master then waits in the access phase
  assign transfer_start = psel && !started_q;
  assign transfer_done = psel && penable && ready_q;
  assign mode_write = pwrite && (paddr == ADDRESS_MODE);
  assign mode_raise = mode_write_waiting_q && !mode_write_request_q && !mode_acknowledge_sync;
  assign soft_write = pwrite && (paddr == ADDRESS_SOFT_RESET) && pwdata[0];
  assign pclk_register = (paddr == ADDRESS_ID) || (paddr == ADDRESS_MODE) || (paddr == ADDRESS_SOFT_RESET);
  assign core_register = paddr[7] || (paddr == ADDRESS_CMD) || (paddr == ADDRESS_CORE_STATUS) || (paddr == ADDRESS_HEADER_MASK);

  always_comb begin
    case (paddr)
      ADDRESS_ID: pclk_read_data = ID_VALUE;
      ADDRESS_MODE: pclk_read_data = {5'd0, switch_busy_sync || (mode_pending_q != 2'd0), applied_mode_sync, mode_request_q};
      ADDRESS_SOFT_RESET: pclk_read_data = {7'd0, soft_active_q};
      default: pclk_read_data = 8'd0;
    endcase
  end

  // APB transfers
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      started_q <= 1'b0;
      waiting_q <= 1'b0;
      request_q <= 1'b0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 8'd0;
      mode_write_waiting_q <= 1'b0;
      mode_write_request_q <= 1'b0;
      soft_write_waiting_q <= 1'b0;
    end else begin
      if (transfer_done) begin
        started_q <= 1'b0;
        ready_q <= 1'b0;
        slverr_q <= 1'b0;
      end
      if (transfer_start) begin
        started_q <= 1'b1;
        if (core_register) begin
          waiting_q <= 1'b1;
        end else if (mode_write) begin
          mode_write_waiting_q <= 1'b1;
        end else if (soft_write && !timer_running) begin
          soft_write_waiting_q <= 1'b1;
        end else begin
          ready_q <= 1'b1;
          slverr_q <= !pclk_register;
          rdata_q <= pwrite ? 8'd0 : pclk_read_data;
        end
      end
      // four-phase handshake
      // the request waits until the core is out of reset and the last acknowledge has fallen
      if (waiting_q && !request_q && !acknowledge_sync && core_ready_sync && !soft_active_q) begin
        request_q <= 1'b1;
      end
      if (waiting_q && request_q && acknowledge_sync) begin
        request_q <= 1'b0;
        waiting_q <= 1'b0;
        ready_q <= 1'b1;
        rdata_q <= held_write_q ? 8'd0 : read_data_q;
      end

      // MODE write handshake
      // the write completes once mode_ctrl has taken the value
      if (mode_raise) begin
        mode_write_request_q <= 1'b1;
      end
      if (mode_write_waiting_q && mode_write_request_q && mode_acknowledge_sync) begin
        mode_write_request_q <= 1'b0;
        mode_write_waiting_q <= 1'b0;
        ready_q <= 1'b1;
        rdata_q <= 8'd0;
      end

      // a SOFT_RESET write waits while the timer is in reset
      if (soft_write_waiting_q && timer_running) begin
        soft_write_waiting_q <= 1'b0;
        ready_q <= 1'b1;
        rdata_q <= 8'd0;
      end
    end
  end

  // held request
  // no reset, and no load during PRESETn, because the core side can still take a request that PRESETn cut short
  always_ff @(posedge pclk) begin
    if (transfer_start && core_register && preset_n) begin
      held_addr_q <= paddr;
      held_wdata_q <= pwdata;
      held_write_q <= pwrite;
    end
  end

  // held mode value
  // no reset, for the same reason
  always_ff @(posedge pclk) begin
    if (mode_raise) begin
      mode_write_value_q <= pwdata[0];
    end
  end

  // PCLK registers
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      mode_request_q <= 1'b0;
      mode_pending_q <= 2'd0;
    end else begin
      if (mode_pending_q != 2'd0) begin
        mode_pending_q <= mode_pending_q - 2'd1;
      end
      if (transfer_done && mode_write) begin
        mode_request_q <= pwdata[0];
        // MODE reads busy until the busy level of mode_ctrl has crossed
        mode_pending_q <= 2'd3;
      end
    end
  end

  // soft reset timer
  // RST_N reaches the timer through a synchronizer and is applied at the clock, so the timer never changes between
  // PCLK edges and the PRESETn logic can read it. The timer clears as soon as the synchronizer shows RST_N, and
  // starts again one edge after it shows the release, the edge at which the bridge completes a write that waited.
  sync_cell u_timer_reset_sync (
    .clock    (pclk),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (timer_running)
  );

  // the start decodes the access phase at the pins and not the bridge's PREADY, which PRESETn clears at once
  assign soft_access = psel && penable && soft_write;

  always_ff @(posedge pclk) begin
    timer_enable_q <= timer_running;
    if (!timer_running) begin
      soft_active_q <= 1'b0;
      soft_count_q <= 5'd0;
    end else begin
      if (soft_active_q) begin
        soft_count_q <= soft_count_q + 5'd1;
        if (soft_count_q == 5'd31) begin
          soft_active_q <= 1'b0;
        end
      end
      if (soft_access && timer_enable_q && !soft_active_q) begin
        soft_active_q <= 1'b1;
        soft_count_q <= 5'd0;
      end
    end
  end

  assign prdata = rdata_q;
  assign pready = ready_q;
  assign pslverr = slverr_q;
  assign mode_write_request = mode_write_request_q;
  assign mode_write_value = mode_write_value_q;
  assign soft_reset_active = soft_active_q;

  // core side of the handshake
  sync_cell u_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  always_comb begin
    if (bus_addr_q[7]) begin
      core_read_data = reg_rdata[bus_addr_q[6:5]];
    end else begin
      case (bus_addr_q)
        ADDRESS_CORE_STATUS: core_read_data = {4'd0, hold, abort, fifo_overflow, core_busy};
        ADDRESS_HEADER_MASK: core_read_data = {4'd0, header_mask};
        default: core_read_data = 8'd0;
      endcase
    end
  end

  // register bus
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bus_step_q <= BUS_IDLE;
      acknowledge_q <= 1'b0;
      reg_sel_q <= 4'd0;
      bus_write_q <= 1'b0;
      bus_addr_q <= 8'd0;
      bus_wdata_q <= 8'd0;
      cmd_clear_q <= 1'b0;
      cmd_readout_q <= 1'b0;
    end else begin
      case (bus_step_q)
        BUS_IDLE: begin
          if (request_sync) begin
            bus_addr_q <= held_addr_q;
            bus_wdata_q <= held_wdata_q;
            bus_write_q <= held_write_q;
            for (int site = 0; site < 4; site++) begin
              reg_sel_q[site] <= held_addr_q[7] && (held_addr_q[6:5] == site[1:0]);
            end
            cmd_clear_q <= held_write_q && (held_addr_q == ADDRESS_CMD) && held_wdata_q[0];
            cmd_readout_q <= held_write_q && (held_addr_q == ADDRESS_CMD) && held_wdata_q[1];
            bus_step_q <= BUS_SELECT;
          end
        end
        BUS_SELECT: begin
          reg_sel_q <= 4'd0;
          cmd_clear_q <= 1'b0;
          cmd_readout_q <= 1'b0;
          bus_step_q <= BUS_READ;
        end
        BUS_READ: begin
          acknowledge_q <= 1'b1;
          bus_step_q <= BUS_ACK;
        end
        BUS_ACK: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            bus_step_q <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // read data
  // the site drives its read data in the cycle after reg_sel.
  // the register has no reset because the PCLK side can still take it after the core reset has cleared the acknowledge.
  always_ff @(posedge core_clock) begin
    if (bus_step_q == BUS_READ) begin
      read_data_q <= core_read_data;
    end
  end

  assign reg_sel = reg_sel_q;
  assign reg_write = bus_write_q;
  assign reg_addr = bus_addr_q[4:0];
  assign reg_wdata = bus_wdata_q;
  assign cmd_clear = cmd_clear_q;
  assign cmd_readout = cmd_readout_q;

endmodule
