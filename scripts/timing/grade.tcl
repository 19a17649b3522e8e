# any error fails the measurement
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    if {$level ne "fba_top" || $mode eq "shift"} {
        give_up "the path classes are measured at the top in a functional mode"
    }
    foreach site $sites {
        set_disable_timing -from CLK -to SCD [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" $site/*]
    }

    # path classes, each by its endpoints or its startpoints
    set bank_srams [get_cells u_site*/u_bank*.u_macro]
    set count_srams [get_cells u_site*/u_count.u_macro]
    set classes [list \
        "bank read" [list -from $bank_srams] {} \
        "bank write and forward" [list -to [concat [get_cells u_site*/u_site_bank.*] $bank_srams]] $bank_srams \
        "row and column counters" [list -to [concat [get_cells u_site*/u_site_count.*] $count_srams]] {} \
        "queue and map" [list -to [get_cells u_site*/u_site_queue.*]] {} \
        "site stream and registers" [list -to [get_cells {u_site*/u_site_stream.* u_site*/u_site_regs.*}]] {} \
        "intake" [list -to [get_cells u_fail_intake.*]] {} \
        "fifo" [list -to [get_cells u_beat_fifo.*]] {} \
        "issue and flow control" [list -to [get_cells {u_beat_issue.* u_flow_ctrl.* u_abort_ctrl.*}]] {} \
        "readout" [list -to [get_cells u_readout_merge.*]] {} \
        "rd hold abort outputs" [list -to [get_ports {RD_D[*] RD_V HOLD ABORT}]] {} \
        "scan inputs" [list -from [get_ports {SCAN_IN[*] SCAN_EN}]] {} \
        "scan outputs" [list -to [get_ports {SCAN_OUT[*]}]] {} \
        "fail inputs" [list -from [get_ports {FAIL_D[*] FAIL_V}]] {} \
        "any" {} {}]

    # the data path split into cell and wire delay, with the clock arrivals at both ends
    proc describe {path side} {
        set points [get_property $path points]
        set cells 0.0
        set wires 0.0
        set stages 0
        set previous {}
        foreach point $points {
            # a point without a pin, such as a latch's time borrowing, has no delay of its own
            if {[catch {get_property $point pin} pin]} {
                continue
            }
            set arrival [get_property $point arrival]
            if {$previous ne {}} {
                set step [expr {$arrival - [lindex $previous 1]}]
                if {[get_property $pin direction] eq "output"} {
                    set cells [expr {$cells + $step}]
                    incr stages
                } else {
                    set wires [expr {$wires + $step}]
                }
            }
            set previous [list $pin $arrival]
        }
        # the timer lists no points on some paths from a macro's output, and the report then gives the detail
        if {[llength $points] < 2 || $previous eq {}} {
            return [format "slack %.3f ns, from %s to %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        set start [get_property [lindex $points 0] arrival]
        set end [lindex $previous 1]
        return [format "slack %.3f ns, data %.3f ns (cells %.3f, wires %.3f, %d stages), launch at %.3f ns, from %s to %s" \
            [get_property $path slack] [expr {$end - $start}] $cells $wires $stages $start \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    set report [open $out/grade_${mode}_$corner.rpt w]
    foreach {name options excluded} $classes {
        set excluded_names [lmap cell $excluded {get_full_name $cell}]
        foreach {check side} {setup max hold min} {
            set found {}
            foreach path [find_timing_paths -path_delay $side {*}$options -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
                set owner {}
                catch {set owner [get_full_name [get_cells -of_objects [get_property $path startpoint]]]}
                if {$owner ni $excluded_names} {
                    set found $path
                    break
                }
            }
            if {$found eq {}} {
                puts "$name $check $case: no path"
                continue
            }
            puts "$name $check $case: [describe $found $side]"
            puts $report "==== $name, $check"
            with_output_to_variable text {report_checks -path_delay $side -from [get_property $found startpoint] -to [get_property $found endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 3}
            puts $report $text
        }
    }
    close $report
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}
exit 0
