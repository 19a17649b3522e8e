source /opt/signoff/sdc.tcl

# shift clock
create_clock -name SCAN_CLK -period 40.0 [get_ports SCAN_CLK]
set_clock_uncertainty -setup 1.2 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# test inputs
# TEST_MODE is 1 in shift, so every test mux passes SCAN_CLK and every reset_sync passes its reset straight through
set_case_analysis 1 [get_ports TEST_MODE]
# SCAN_EN is 1 for the whole shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports SCAN_EN]
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    # the timer keeps the functional data checks, whose when condition needs SCE low, so they are disabled while shifting
    set_disable_timing -from CLK -to D $scan_flops
}
# the tester holds the board clocks low while it shifts, so the clock gates on them stay quiet
set_case_analysis 0 [get_ports {CLK_REF FCLK PCLK}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# scan chains and the functional pins, against the mean SCAN_CLK arrival
set outside [at_mean_arrival SCAN_CLK]
# the tester holds each input for 5 ns after SCAN_CLK, because the scan inputs meet the sites' chains deep in their trees
set shift_inputs [get_ports {SCAN_IN[*] FAIL_D[*] FAIL_V PADDR[*] PWDATA[*] PSEL PENABLE PWRITE}]
set_input_delay {*}$outside -max 16.0 $shift_inputs
set_input_delay {*}$outside -min 5.0 $shift_inputs
set_output_delay {*}$outside -max 16.0 [get_ports {SCAN_OUT[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {SCAN_OUT[*]}]
# the tester ignores the functional outputs while it shifts, so their budget allows the RD registers' earlier clock and RCLK's falling edge
set functional_outputs [get_ports {RD_D[*] RD_V HOLD ABORT RCLK PRDATA[*] PREADY PSLVERR}]
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 2.0 $functional_outputs

# resets
# RST_N and PRESETn are held high during shift and reach the flops through the reset_sync bypass, so they get a bound of one shift period
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {RST_N PRESETn}]
# static while shifting, so no hold check
set_false_path -hold -from [get_ports {RST_N PRESETn}]
