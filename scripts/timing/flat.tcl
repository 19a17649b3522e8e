# any error fails the check
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set slack_limit [setting TIMING_SLACK_LIMIT]

    # scan checks inside the sites
    # the mode's constraints disable the unused data check of the scan flops at their own level only, so the arc that the sites' own constraints disable in this mode is disabled here on the sites' scan flops
    set unused_data [dict get {buf SCD dir SCD shift D func SCD} $mode]
    foreach site $sites {
        set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" $site/*]
        if {![llength $scan_flops]} {
            give_up "no scan flops in $site"
        }
        set_disable_timing -from CLK -to $unused_data $scan_flops
    }

    proc figure {command pattern} {
        with_output_to_variable text $command
        if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
            give_up "cannot read the figure of '$command' from '[string trim $text]'"
        }
        return $value
    }

    foreach {check side} {setup max hold min} {
        set wns [figure [list report_worst_slack -$side -digits 3] {worst slack \S+ (\S+)}]
        set tns [figure [list report_tns -$side -digits 3] {tns \S+ (\S+)}]
        puts "$check $case: wns $wns ns, tns $tns ns"
        verdict [expr {$wns >= $slack_limit}] "$check $case" "wns $wns ns against at least $slack_limit ns"
        report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/[expr {$level eq "fba_top" ? "flat" : "site"}]_${mode}_${corner}_$check.rpt
    }

    # board interfaces of the functional modes
    if {$level eq "fba_top" && $mode ne "shift"} {
        set interfaces [list \
            "fail inputs" -from [get_ports {FAIL_D[*] FAIL_V}] \
            "readout outputs" -to [get_ports {RD_D[*] RD_V HOLD ABORT}] \
            "apb inputs" -from [get_ports {PADDR[*] PWDATA[*] PSEL PENABLE PWRITE}] \
            "apb outputs" -to [get_ports {PRDATA[*] PREADY PSLVERR}]]
        foreach {name direction ports} $interfaces {
            set figures {}
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths -path_delay $side $direction $ports -group_path_count 1]
                if {![llength $paths]} {
                    give_up "no $check path for the $name"
                }
                lappend figures "$check [format %.3f [get_property [lindex $paths 0] slack]] ns"
            }
            puts "$name $case: [join $figures {, }]"
        }
    }

    # scan pins in shift, and where their constraints' reference register sees SCAN_CLK
    # the shift constraints take the pins against a register's clock pin, so a tester adds this arrival to refer them to the SCAN_CLK pin
    if {$level eq "fba_top" && $mode eq "shift"} {
        set interfaces [list \
            "scan inputs" -from [get_ports {SCAN_IN[*]}] \
            "scan outputs" -to [get_ports {SCAN_OUT[*]}]]
        foreach {name direction ports} $interfaces {
            set figures {}
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths -path_delay $side $direction $ports -group_path_count 1]
                if {![llength $paths]} {
                    give_up "no $check path for the $name"
                }
                lappend figures "$check [format %.3f [get_property [lindex $paths 0] slack]] ns"
            }
            puts "$name $case: [join $figures {, }]"
        }

        foreach side {min max} {
            with_output_to_variable text {report_checks -path_delay $side -from [get_ports {SCAN_IN[*]}] -format full_clock_expanded -digits 3}
            if {![regexp {\n\s*\S+\s+(\S+)\s+[\^v] \S+ \(\S+\)\n\s*\S+\s+\S+\s+[\^v]? ?input external delay} $text -> arrival($side)]} {
                give_up "cannot read the reference register's clock arrival from the $side path of the scan inputs"
            }
        }
        puts "scan clock reference $case: [format %.3f $arrival(min)] ns (hold path) and [format %.3f $arrival(max)] ns (setup path) after the SCAN_CLK pin"
    }
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit [expr {$::failures > 0}]
