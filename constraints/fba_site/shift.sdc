source /opt/signoff/sdc.tcl

# shift clock, SCAN_CLK at the top
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test inputs
# test_mode is 1 in shift, so the reset synchronizers pass core_rst_n straight through and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 for the whole shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    # the timer keeps the functional data checks, whose when condition needs SCE low, so they are disabled while shifting
    set_disable_timing -from CLK -to D $scan_flops
}

source [file join [file dirname [info script]] ports.sdc]
