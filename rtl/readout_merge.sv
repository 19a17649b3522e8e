module readout_merge (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            launch_phase,
  input  logic            start,
  input  logic [3:0]      site_valid,
  input  logic [3:0][7:0] site_data,
  input  logic [3:0]      site_last,
  output logic [3:0]      site_ready,
  output logic [7:0]      byte_data,
  output logic            byte_valid,
  output logic            active
);

  logic       take;
  logic       active_q;
  logic [1:0] site_q;
  logic [3:0] ready_q;
  logic [7:0] byte_q;
  logic       byte_valid_q;

  assign take = |(site_valid & ready_q);

  // site order
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      site_q <= 2'd0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        site_q <= 2'd0;
      end else if (take && site_last[site_q]) begin
        if (site_q == 2'd3) begin
          active_q <= 1'b0;
        end
        site_q <= site_q + 2'd1;
      end
    end
  end

  // byte timing
  // a byte is taken and moved on only at core edges that RCLK_LAUNCH does not take, one byte an RCLK cycle.
  // rd_ready is high in the cycles that end on those edges.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 4'd0;
      byte_q <= 8'd0;
      byte_valid_q <= 1'b0;
    end else begin
      for (int site = 0; site < 4; site++) begin
        ready_q[site] <= active_q && !launch_phase && (site_q == site[1:0]);
      end
      if (launch_phase) begin
        byte_valid_q <= take;
      end
      if (take) begin
        byte_q <= site_data[site_q];
      end
    end
  end

  assign site_ready = ready_q;
  assign byte_data = byte_q;
  assign byte_valid = byte_valid_q;
  assign active = active_q;

endmodule
