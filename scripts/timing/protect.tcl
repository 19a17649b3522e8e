# any error fails the session
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set path_count [setting PROTECT_PATH_COUNT]
    set nets_file [setting PROTECT_NETS]

    # scan data arcs, as in the flat check
    set unused_data [dict get {buf SCD dir SCD shift D func SCD} $mode]
    foreach site $sites {
        set_disable_timing -from CLK -to $unused_data [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" $site/*]
    }

    # each net is written with its level, a site's nets by their name inside the site
    set found [dict create]
    proc take {pin kind} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return
        }
        set name [get_full_name $net]
        set level $::level
        if {[regexp {^u_site[0-9]+/(.*)$} $name -> inside]} {
            set level fba_site
            set name $inside
        }
        if {![dict exists $::found "$level $name"]} {
            dict set ::found "$level $name" $kind
        }
    }

    # clock network, ports included
    foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
        if {[llength [get_property $pin clocks]]} {
            take $pin clock
        }
    }

    # every pin of the failing paths, up to the count per endpoint, with the launch clock path
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count $path_count \
            -slack_max 0 -sort_by_slack]
        set endpoints [dict create]
        foreach end $ends {
            dict set endpoints [get_full_name [[$end path] pin]] 1
            foreach pin [[$end path] pins] {
                take $pin path
            }
            set clock_path [$end target_clk_path]
            if {$clock_path ne "NULL"} {
                foreach pin [$clock_path pins] {
                    take $pin clock
                }
            }
        }
        set worst [expr {[llength $ends] ? [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]] : "none"}]
        puts "failing $check $case: [llength $ends] paths to [dict size $endpoints] endpoints, worst slack $worst ns"
    }

    set channel [open $nets_file w]
    dict for {key kind} $found {
        puts $channel "$kind $key"
    }
    close $channel
    puts "nets $case: [dict size $found] written to $nets_file"
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}
exit 0
