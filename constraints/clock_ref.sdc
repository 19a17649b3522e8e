# speed grade: the CLK_REF period in ns, which CLK_REF_PERIOD in the environment replaces
set clk_ref_period 6.451
if {[info exists ::env(CLK_REF_PERIOD)] && $::env(CLK_REF_PERIOD) ne ""} {
    set clk_ref_period $::env(CLK_REF_PERIOD)
}

# setup uncertainty, 3% of a period rounded up to the picosecond
proc setup_uncertainty {period} {
    expr {ceil(30.0 * $period) / 1000.0}
}
