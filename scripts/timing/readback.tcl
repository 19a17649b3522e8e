proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {file} {
    if {![file readable $file]} {
        puts "FAIL read: cannot read $file"
        exit 1
    }
    return $file
}

# worst setup slack and its endpoint with one set of parasitics
# every net of the second file replaces the first's, since both are extracted from the same routed layout
proc worst_setup {spef} {
    read_spef [input_file $spef]
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no setup path with $spef"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {abs($slack - [sta::worst_slack_cmd max] * 1e9) > 1e-6} {
        error "the worst path's slack $slack ns is not the worst slack with $spef"
    }
    return [list $slack $endpoint]
}

if {[catch {
    set level [setting READBACK_LEVEL]
    set mode [setting READBACK_MODE]
    set grade [setting READBACK_GRADE]
    set tolerance [setting READBACK_TOLERANCE]
    set case "$level $mode $grade slow"

    foreach file [setting READBACK_LIBERTY] {
        read_liberty [input_file $file]
    }
    read_verilog [input_file [setting READBACK_NETLIST]]
    link_design $level
    read_sdc [input_file [setting READBACK_SDC]]

    # the sign-off times on-chip variation with recovery, removal and clock gating checks, so its worst setup
    # slack can be a recovery check; the hand-off SDC does not carry these settings
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # unconstrained endpoints
    # a clock's source is exempt, as in the sign-off, since RCLK is an output port that carries a generated clock
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    # a synchronizer's first stage that takes RST_N as data has no clock at its start, and the bound of its
    # set_max_delay is its check, so an endpoint with a path of finite slack counts as constrained
    set unconstrained {}
    foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach name [lrange $finding 1 end] {
            if {$name in $sources} {
                continue
            }
            set path [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
            if {$path ne "" && [get_property $path slack] < 1e30} {
                continue
            }
            lappend unconstrained $name
        }
    }

    # the sign-off's figure
    set report [open [input_file [setting READBACK_REPORT]]]
    set text [read $report]
    close $report
    set key setup_slack_${mode}_slow_1p08V_125C_ns
    set found [regexp -all -inline "\"$key\": (-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\[,\n\]" $text]
    if {[llength $found] != 2} {
        error "cannot read $key in [setting READBACK_REPORT]"
    }
    set signoff [lindex $found 1]

    lassign [worst_setup [setting READBACK_SPEF]] slack endpoint
    lassign [worst_setup [setting READBACK_FILL_SPEF]] fill_slack fill_endpoint

    puts [format "readback %s: setup %+.3f ns at %s without fill, sign-off %+.3f ns, with fill %+.3f ns at %s" \
        $case $slack $endpoint $signoff $fill_slack $fill_endpoint]
    set failed 0
    if {[llength $unconstrained]} {
        puts "FAIL readback $case: [llength $unconstrained] unconstrained endpoints ([join [lrange $unconstrained 0 4] {, }])"
        set failed 1
    }
    if {abs($slack - $signoff) > $tolerance} {
        puts [format "FAIL readback %s: setup %+.6f ns against the sign-off's %+.6f ns, more than %s ns apart" \
            $case $slack $signoff $tolerance]
        set failed 1
    }
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit $failed
