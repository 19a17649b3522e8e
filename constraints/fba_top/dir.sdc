source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. clock_ref.sdc]

# board clocks
create_clock -name CLK_REF -period $clk_ref_period [get_ports CLK_REF]
create_clock -name FCLK -period 10.0 [get_ports FCLK]
create_clock -name PCLK -period 40.0 [get_ports PCLK]

# core clock from FCLK
# DIR selects the FCLK side of the glitch-free mux, so CLK_REF clocks only mode_ctrl and its side of the clock mux
set_case_analysis 1 [get_pins u_clock_mux.u_select.u_cell/S]
# CORE_CLK is created at the core test mux output and traced through the gate and mux arcs, not through their enable registers
create_generated_clock -name CORE_CLK -combinational -source [get_ports FCLK] -master_clock FCLK \
    [get_pins u_clock_mux.u_test_core.u_cell/X]
set core_period 10.0

# readout clocks
# RCLK_LAUNCH is CORE_CLK with every other pulse gated off by the launch divider, created at the launch test mux
create_generated_clock -name RCLK_LAUNCH -source [get_pins u_clock_mux.u_test_core.u_cell/X] -master_clock CORE_CLK \
    -edges {1 2 5} [get_pins u_rclk_gen.u_test_launch.u_cell/X]
# RCLK is forwarded from a register on the falling core edge and rises half a core cycle ahead of RCLK_LAUNCH
create_generated_clock -name RCLK -source [get_pins u_clock_mux.u_test_core.u_cell/X] -master_clock CORE_CLK \
    -edges {4 6 8} [get_ports RCLK]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [setup_uncertainty $clk_ref_period] [get_clocks CLK_REF]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks {FCLK CORE_CLK}]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}]] [get_clocks {RCLK_LAUNCH RCLK}]
set_clock_uncertainty -setup [setup_uncertainty 40.0] [get_clocks PCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] interface.sdc]

# intake to core
# the FIFO's write side is never written in DIR, which an assertion in beat_fifo checks, so its FCLK registers hold
# still while the core runs on FCLK, and timing them would pad BUF paths with hold buffers; the read side stays timed
set fifo_write_side [get_pins {u_beat_fifo.g_entry*.word_q*/CLK u_beat_fifo.write_gray_q*/CLK
    u_beat_fifo.write_address_q*/CLK u_beat_fifo.overflow_toggle_q*/CLK}]
set_false_path -from $fifo_write_side -to [get_clocks CORE_CLK]

# mode_ctrl and the core
# the switch request, FIFO clear and applied mode pass synchronizers into the core, which runs on FCLK here
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks CLK_REF] -to [get_clocks CORE_CLK]
# synchronized on CORE_CLK, so no hold check
set_false_path -hold -from [get_clocks CLK_REF] -to [get_clocks CORE_CLK]
# the drained level returns through a synchronizer on CLK_REF
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_clocks CORE_CLK] -to [get_clocks CLK_REF]
# synchronized on CLK_REF, so no hold check
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks CLK_REF]

source [file join [file dirname [info script]] crossings.sdc]
