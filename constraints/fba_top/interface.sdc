set rclk_period [expr {2 * $core_period}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# TEST_MODE is 0 in functional operation, so every clock root takes its board clock
set_case_analysis 0 [get_ports TEST_MODE]
# SCAN_EN is 0 in functional operation; the shift mode times the chains
set_case_analysis 0 [get_ports SCAN_EN]
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    # the timer keeps the scan data checks, whose when condition needs SCE high, so they are disabled here and timed in shift
    set_disable_timing -from CLK -to SCD $scan_flops
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# fail stream, against FCLK at its pin
set fail_inputs [get_ports {FAIL_D[*] FAIL_V}]
set_input_delay -clock FCLK -max 4.5 $fail_inputs
set_input_delay -clock FCLK -min 1.0 $fail_inputs

# readout, HOLD and ABORT, against the forwarded RCLK at its pin
set readout_outputs [get_ports {RD_D[*] RD_V HOLD ABORT}]
set readout_setup [expr {ceil(450.0 * $rclk_period) / 1000.0}]
set_output_delay -clock RCLK -max $readout_setup $readout_outputs
set_output_delay -clock RCLK -min -1.0 $readout_outputs

# APB, against PCLK at its pin
set apb_inputs [get_ports {PADDR[*] PWDATA[*] PSEL PENABLE PWRITE}]
set_input_delay -clock PCLK -max 16.0 $apb_inputs
set_input_delay -clock PCLK -min 2.0 $apb_inputs
set apb_outputs [get_ports {PRDATA[*] PREADY PSLVERR}]
set_output_delay -clock PCLK -max 18.0 $apb_outputs
set_output_delay -clock PCLK -min 0.0 $apb_outputs

# scan inputs, which the sites' views and the top's chains, both starting on the core clock, time against it in every mode
set outside [at_mean_arrival CORE_CLK]
set scan_inputs [get_ports {SCAN_IN[*] SCAN_EN}]
set_input_delay {*}$outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$outside -min 0.2 $scan_inputs

# scan outputs, which carry the last flop of each chain, a core clock register, in functional operation
set scan_outputs [get_ports {SCAN_OUT[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# resets
# RST_N and PRESETn assert asynchronously and are released through a reset_sync in each domain, and RST_N also enters
# the synchronizers of mode_ctrl, the FCLK gate's enable and the soft reset timer as data, so they get a bound of one core period
set_max_delay -ignore_clock_latency $clk_ref_period -from [get_ports {RST_N PRESETn}]
# the release is timed by the synchronizers, so the pins have no hold check
set_false_path -hold -from [get_ports {RST_N PRESETn}]
# RST_N forces HOLD high and RD_V and ABORT low through a gate beside each pin, within 5 ns of its fall.
# The timer takes the readout output delay off a bound that ends on these ports, so the bound adds it back.
set_max_delay -ignore_clock_latency [expr {5.0 + $readout_setup}] -from [get_ports RST_N] -to [get_ports {HOLD RD_V ABORT}]
