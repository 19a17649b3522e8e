# any error fails the check
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set insertion_limit [setting TIMING_INSERTION_LIMIT]
    set skew_limit [setting TIMING_SKEW_LIMIT]
    set sources {buf CLK_REF dir FCLK}
    if {![dict exists $sources $mode]} {
        give_up "CORE_CLK has no source pin in mode $mode"
    }
    set source [dict get $sources $mode]
    if {[llength [get_clocks -quiet CORE_CLK]] != 1} {
        give_up "no CORE_CLK in mode $mode"
    }
    set half [expr {[get_property [get_clocks CORE_CLK] period] / 2.0}]

    # latency of the rising transition at every sink, from the CORE_CLK edge that causes it
    # each sink counts at the midway between its early and late arrival, so that the derates do not enter the skew
    set sinks [all_registers -clock CORE_CLK -clock_pins]
    set table [open $out/clock_tree_${mode}_$corner.tsv w]
    puts $table "pin\tgroup\tedge\tearly\tlate"
    set latencies {}
    set elsewhere {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set arrivals [clock_arrivals $pin CORE_CLK]
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {![dict size $arrivals] && [llength $clocks] && "CORE_CLK" ni $clocks} {
            lappend elsewhere $name
            continue
        }
        if {![dict exists $arrivals rise]} {
            give_up "no rising CORE_CLK arrival at $name"
        }
        lassign [dict get $arrivals rise] edge early late
        set offset [expr {$edge eq "^" ? 0.0 : $half}]
        set early [expr {$early - $offset}]
        set late [expr {$late - $offset}]
        if {![string match u_site* $name]} {
            set group top
        } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set group sram
        } else {
            set group flop
        }
        dict lappend latencies $group [list $name $early $late [expr {($early + $late) / 2.0}]]
        puts $table [format "%s\t%s\t%s\t%.4f\t%.4f" $name $group $edge $early $late]
    }
    close $table
    if {[llength $elsewhere]} {
        puts "sinks $case: [llength $elsewhere] behind a generated clock left out ([lrange $elsewhere 0 2])"
    }
    foreach group {top sram flop} {
        if {![dict exists $latencies $group]} {
            give_up "no $group sinks of CORE_CLK in mode $mode"
        }
    }
    foreach site $sites {
        if {![llength [lsearch -all -glob -index 0 [dict get $latencies sram] $site/*]]
                || ![llength [lsearch -all -glob -index 0 [dict get $latencies flop] $site/*]]} {
            give_up "CORE_CLK reaches no flop or no SRAM of $site"
        }
    }

    proc extreme {rows column order} {
        return [lindex [lsort -real -$order -index $column $rows] 0]
    }

    # insertion from the clock pin to the sites' flops and SRAM clock pins, late for the maximum and early for the minimum
    set site_sinks [concat [dict get $latencies sram] [dict get $latencies flop]]
    lassign [extreme $site_sinks 2 decreasing] latest_pin - latest
    lassign [extreme $site_sinks 1 increasing] earliest_pin earliest
    puts [format "insertion %s: from %s, max %.3f ns at %s, min %.3f ns at %s" $case $source $latest $latest_pin $earliest $earliest_pin]
    verdict [expr {$latest <= $insertion_limit}] "insertion $case" [format "max %.3f ns against at most %.1f ns" $latest $insertion_limit]

    # skew over both levels
    foreach group {top sram flop} {
        set rows [dict get $latencies $group]
        puts [format "latency %s %s: %d sinks, %.3f to %.3f ns" $group $case [llength $rows] \
            [lindex [extreme $rows 3 increasing] 3] [lindex [extreme $rows 3 decreasing] 3]]
    }
    set all [concat {*}[dict values $latencies]]
    lassign [extreme $all 3 decreasing] late_pin - - late_time
    lassign [extreme $all 3 increasing] early_pin - - early_time
    set skew [expr {$late_time - $early_time}]
    puts [format "skew %s: %.3f ns over %d sinks, latest %.3f ns at %s, earliest %.3f ns at %s" $case $skew [llength $all] \
        $late_time $late_pin $early_time $early_pin]
    verdict [expr {$skew <= $skew_limit}] "skew $case" [format "%.3f ns against at most %.1f ns" $skew $skew_limit]
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit [expr {$::failures > 0}]
