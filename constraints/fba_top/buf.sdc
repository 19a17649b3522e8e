source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. clock_ref.sdc]

# board clocks
create_clock -name CLK_REF -period $clk_ref_period [get_ports CLK_REF]
create_clock -name FCLK -period 10.0 [get_ports FCLK]
create_clock -name PCLK -period 40.0 [get_ports PCLK]

# core clock from CLK_REF
# BUF selects the CLK_REF side of the glitch-free mux, so FCLK clocks only the intake and the FIFO write side
set_case_analysis 0 [get_pins u_clock_mux.u_select.u_cell/S]
# CORE_CLK is created at the core test mux output and traced through the gate and mux arcs, not through their enable registers
create_generated_clock -name CORE_CLK -combinational -source [get_ports CLK_REF] -master_clock CLK_REF \
    [get_pins u_clock_mux.u_test_core.u_cell/X]
set core_period $clk_ref_period

# readout clocks
# RCLK_LAUNCH is CORE_CLK with every other pulse gated off by the launch divider, created at the launch test mux
create_generated_clock -name RCLK_LAUNCH -source [get_pins u_clock_mux.u_test_core.u_cell/X] -master_clock CORE_CLK \
    -edges {1 2 5} [get_pins u_rclk_gen.u_test_launch.u_cell/X]
# RCLK is forwarded from a register on the falling core edge and rises half a core cycle ahead of RCLK_LAUNCH
create_generated_clock -name RCLK -source [get_pins u_clock_mux.u_test_core.u_cell/X] -master_clock CORE_CLK \
    -edges {4 6 8} [get_ports RCLK]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks {CLK_REF CORE_CLK}]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}]] [get_clocks {RCLK_LAUNCH RCLK}]
set_clock_uncertainty -setup [setup_uncertainty 10.0] [get_clocks FCLK]
set_clock_uncertainty -setup [setup_uncertainty 40.0] [get_clocks PCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] interface.sdc]

# intake to core
# the FIFO write pointer crosses in Gray code and the entries are held behind it, so the core period bounds the skew between bits
set_max_delay -ignore_clock_latency $core_period -from [get_clocks FCLK] -to [get_clocks CORE_CLK]
# synchronized on CORE_CLK, so no hold check
set_false_path -hold -from [get_clocks FCLK] -to [get_clocks CORE_CLK]
# the FIFO read pointer returns in Gray code
set_max_delay -ignore_clock_latency $core_period -from [get_clocks CORE_CLK] -to [get_clocks FCLK]
# synchronized on FCLK, so no hold check
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks FCLK]

source [file join [file dirname [info script]] crossings.sdc]
