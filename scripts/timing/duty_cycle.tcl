# any error fails the check
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set pulse_margin [setting TIMING_PULSE_MARGIN]
    if {[llength [get_clocks -quiet CORE_CLK]] != 1} {
        give_up "no CORE_CLK in mode $mode"
    }
    set period [get_property [get_clocks CORE_CLK] period]
    set half [expr {$period / 2.0}]

    # pulse width checks of every clock sink, one row a pin and pulse
    with_output_to_variable report {report_check_types -min_pulse_width -max_count 1000000 -digits 3}
    set checks {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)} $line -> pin pulse required actual slack]} {
            lappend checks [list $pin $pulse $required $actual $slack]
        }
    }
    if {![llength $checks]} {
        give_up "cannot read the pulse width report"
    }

    foreach site $sites {
        set pin $site/core_clk

        # pulses at the site pin, from the midway between early and late arrival of each transition
        set arrivals [clock_arrivals $pin CORE_CLK]
        if {![dict exists $arrivals rise] || ![dict exists $arrivals fall]} {
            give_up "no rising and falling CORE_CLK arrival at $pin"
        }
        lassign [dict get $arrivals rise] rise_edge rise_early rise_late
        lassign [dict get $arrivals fall] fall_edge fall_early fall_late
        set rise [expr {($rise_early + $rise_late) / 2.0}]
        set fall [expr {($fall_early + $fall_late) / 2.0}]
        set high [expr {fmod($fall - $rise + $period, $period)}]
        set low [expr {$period - $high}]
        set rise_latency [expr {$rise - ($rise_edge eq "^" ? 0.0 : $half)}]
        set fall_latency [expr {$fall - ($fall_edge eq "v" ? $half : 0.0)}]
        puts [format "duty cycle %s %s: rise %.3f ns, fall %.3f ns, distortion %+.3f ns, high %.3f ns, low %.3f ns of %.3f ns" \
            $site $case $rise_latency $fall_latency [expr {$high - $half}] $high $low $period]

        # the narrowest pulse that a sink behind the pin sees, against its library's minimum width
        set rows [lsearch -all -inline -glob -index 0 $checks $site/*]
        if {![llength $rows]} {
            give_up "no pulse width checks behind $pin"
        }
        lassign [lindex [lsort -real -index 4 $rows] 0] worst_pin worst_pulse required actual slack
        verdict [expr {$slack >= $pulse_margin}] "pulse width $site $case" \
            [format "%s pulse %.3f ns at %s, %.3f ns required, slack %.3f ns against at least %.3f ns" \
            $worst_pulse $actual $worst_pin $required $slack $pulse_margin]
    }
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit [expr {$::failures > 0}]
