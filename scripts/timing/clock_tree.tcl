# any error fails the check
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set insertion_limit [setting TIMING_INSERTION_LIMIT]
    set skew_limit [setting TIMING_SKEW_LIMIT]
    set lead_window [setting TIMING_SRAM_LEAD_WINDOW]
    if {[llength $lead_window] != 2 || ![string is double -strict [lindex $lead_window 0]]
            || ![string is double -strict [lindex $lead_window 1]] || [lindex $lead_window 0] >= [lindex $lead_window 1]} {
        give_up "TIMING_SRAM_LEAD_WINDOW is {$lead_window}, not a lower and a higher bound in ns"
    }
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

    # registers that take an SRAM's read data, through the buffers that repair put on the way, as the clock stage selects them
    proc capture_registers {sram} {
        set found {}
        set queue {}
        foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
            if {[regexp {^([AB])_DOUT\[} [get_property $pin lib_pin_name] -> port]} {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    lappend queue [list $port $net]
                }
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry port net
            foreach load [get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
                set cell [get_cells -of_objects $load]
                set ref [get_property $cell ref_name]
                if {[string match sg13g2_*df* $ref]} {
                    dict set found [get_full_name $cell] $port
                } elseif {[regexp {^sg13g2_(buf|inv)_} $ref]} {
                    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                    if {[llength $net]} {
                        lappend queue [list $port $net]
                    }
                }
            }
        }
        return $found
    }

    # lead of each SRAM's read clock pin over the mean of its capture registers
    set midway {}
    foreach group {sram flop} {
        foreach row [dict get $latencies $group] {
            dict set midway [lindex $row 0] [lindex $row 3]
        }
    }
    set expected {u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro u_bank3.u_macro u_count.u_macro}
    set faults {}
    set leads {}
    foreach site $sites {
        set names [lsort [lmap cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" $site/*] {
            string range [get_full_name $cell] [string length $site/] end
        }]]
        foreach name $expected {
            if {$name ni $names} {
                lappend faults "no SRAM $site/$name"
            }
        }
        foreach name $names {
            if {$name ni $expected} {
                lappend faults "unexpected SRAM $site/$name"
                continue
            }
            set captures [capture_registers [get_cells $site/$name]]
            set ports [lsort -unique [dict values $captures]]
            if {![dict size $captures]} {
                lappend faults "no capture register on the read data of $site/$name"
                continue
            }
            if {[llength $ports] != 1} {
                lappend faults "$site/$name has capture registers on both ports"
                continue
            }
            set sram_pin $site/$name/${ports}_CLK
            if {![dict exists $midway $sram_pin]} {
                lappend faults "no CORE_CLK arrival at $sram_pin"
                continue
            }
            set total 0.0
            set missing {}
            foreach register [dict keys $captures] {
                if {[dict exists $midway $register/CLK]} {
                    set total [expr {$total + [dict get $midway $register/CLK]}]
                } else {
                    lappend missing $register/CLK
                }
            }
            if {[llength $missing]} {
                lappend faults "no CORE_CLK arrival at [llength $missing] capture registers of $site/$name ([lindex $missing 0])"
                continue
            }
            set mean [expr {$total / [dict size $captures]}]
            set lead [expr {$mean - [dict get $midway $sram_pin]}]
            lappend leads [list $site/$name $lead]
            puts [format "sram lead %s %s: %s %s_CLK %.3f ns at %.3f ns, %d capture registers at %.3f ns" $site $case $name $ports \
                $lead [dict get $midway $sram_pin] [dict size $captures] $mean]
        }
    }

    # the lower bound comes from the read at slow, so the other corners are judged by a positive lead and the upper bound
    lassign $lead_window lead_low lead_high
    set bounds [expr {$corner eq "slow" ? "$lead_low to $lead_high ns" : "above 0 and at most $lead_high ns"}]
    foreach entry $leads {
        lassign $entry name lead
        if {$lead > $lead_high || ($corner eq "slow" ? $lead < $lead_low : $lead <= 0.0)} {
            lappend faults [format "%s at %.3f ns" $name $lead]
        }
    }
    if {[llength $leads]} {
        set leads [lsort -real -index 1 $leads]
        set range [format "%.3f to %.3f ns over %d SRAMs" [lindex $leads 0 1] [lindex $leads end 1] [llength $leads]]
    } else {
        set range "no SRAM measured"
    }
    set text "$range against $bounds"
    if {[llength $faults]} {
        set listed [join [lrange $faults 0 3] ", "]
        if {[llength $faults] > 4} {
            append listed " and [expr {[llength $faults] - 4}] more"
        }
        append text " ($listed)"
    }
    verdict [expr {![llength $faults] && [llength $leads] && [llength $leads] == [llength $expected] * [llength $sites]}] "sram lead $case" $text
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit [expr {$::failures > 0}]
