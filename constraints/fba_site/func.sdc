source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. clock_ref.sdc]

# core clock
create_clock -name core_clk -period $clk_ref_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_uncertainty $clk_ref_period] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test inputs
# test_mode is 0 in functional operation, so the reset synchronizers and clock gates are timed on their functional inputs
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation; the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    # the timer keeps the scan data checks, whose when condition needs SCE high, so they are disabled here and timed in shift
    set_disable_timing -from CLK -to SCD $scan_flops
}

source [file join [file dirname [info script]] ports.sdc]
