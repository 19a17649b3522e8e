# any error fails the check
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set window_file [setting TIMING_WINDOW_OUT]
    file delete -force $window_file

    # first stage of the RCLK phase synchronizer
    set flops [get_cells -quiet {u_rclk_gen.u_phase_reset_sync.stage1_q*}]
    if {[llength $flops] != 1} {
        give_up "[llength $flops] cells match the first stage of u_rclk_gen.u_phase_reset_sync"
    }
    set pin [get_pins -quiet [get_full_name $flops]/RESET_B]
    if {![llength $pin]} {
        give_up "no RESET_B pin on [get_full_name $flops]"
    }
    if {![llength [get_clocks -quiet CLK_REF]]} {
        give_up "no CLK_REF in mode $mode"
    }
    set period [get_property [get_clocks CLK_REF] period]

    # RST_N as a CLK_REF input at 0 ns, so that each check measures a release on the rising edge at the pin
    # the mode's one-period bound and hold cut on RST_N would hide both checks, so they are taken back here only
    set reset_port [get_ports RST_N]
    unset_path_exceptions -from $reset_port
    set_input_delay -clock CLK_REF 0.0 $reset_port
    # no uncertainty, so the window holds the delays and the mode's derates alone
    set_clock_uncertainty 0.0 [get_clocks {CLK_REF CORE_CLK}]

    # recovery: a release launched one period ahead of the capture edge
    # removal: launched on the capture edge
    set window {}
    foreach {check side} {recovery max removal min} {
        set paths [find_timing_paths -path_delay $side -rise_from $reset_port -to $pin -group_path_count 1]
        if {![llength $paths]} {
            give_up "no $check path from RST_N to [get_full_name $pin]"
        }
        set report $out/release_window_${corner}_$check.rpt
        report_checks -path_delay $side -rise_from $reset_port -to $pin -format full_clock_expanded -digits 3 > $report
        set text [read [set handle [open $report]]]
        close $handle
        if {![regexp "library $check time" $text]} {
            give_up "the path from RST_N to [get_full_name $pin] is not a $check check (see $report)"
        }
        dict set window $check [get_property [lindex $paths 0] slack]
    }

    # release times against the rising CLK_REF edge at the pin, negative before it
    set opens [expr {[dict get $window recovery] - $period}]
    set closes [expr {-[dict get $window removal]}]
    set case_line [format "release window %s %s: %.3f to %.3f ns of the rising CLK_REF edge, recovery slack %.3f ns, removal slack %.3f ns" \
        $mode $corner $opens $closes [dict get $window recovery] [dict get $window removal]]
    puts $case_line
    verdict [expr {$closes > $opens}] "release window $mode $corner" [format "%.3f ns wide" [expr {$closes - $opens}]]

    set handle [open $window_file w]
    puts $handle [format "%.3f:%.3f" $opens $closes]
    close $handle
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit [expr {$::failures > 0}]
