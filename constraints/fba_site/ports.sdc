set period [get_property [get_clocks core_clk] period]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# timing views are written with no_port_drivers set, because the top drives the site pins with its own cells
if {![info exists ::no_port_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival core_clk]

# beat and register bus from the top's core_clk registers
set inputs [get_ports {beat_valid beat_addr[*] beat_vector[*] reg_sel reg_write reg_addr[*] reg_wdata[*] reg_clear reg_stream rd_ready}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0.2 $inputs

# readout, register data and status, straight from registers
set outputs [get_ports {reg_rdata[*] rd_valid rd_data[*] rd_last stat_hold stat_idle stat_unrepairable}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# scan chains
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# core_rst_n asserts asynchronously and is released through the site's own reset_sync, so it gets a bound of one period instead of a clocked budget
set_max_delay -ignore_clock_latency $period -from [get_ports core_rst_n]
# the release is timed by the synchronizer, so the pin has no hold check
set_false_path -hold -from [get_ports core_rst_n]
