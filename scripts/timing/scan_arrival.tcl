# any error fails the check
if {[catch {
    source [file join [file dirname [info script]] design.tcl]

    set arrival_file [setting TIMING_ARRIVAL_OUT]
    file delete -force $arrival_file

    # the shift constraints time the scan pins against SCAN_CLK at a reference register, so that arrival is the
    # launch time of an input path less its external delay
    set found {}
    foreach port [get_ports {SCAN_IN[*]}] {
        set name [get_full_name $port]
        with_output_to_variable text {report_checks -path_delay min -from $port -format full_clock_expanded -digits 3}
        if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) [v^] input external delay} $text -> delay time]} {
            give_up "no input external delay on the path from $name"
        }
        lappend found [expr {$time - $delay}]
    }
    if {![llength $found]} {
        give_up "no SCAN_IN ports"
    }
    set low [tcl::mathfunc::min {*}$found]
    set high [tcl::mathfunc::max {*}$found]
    puts [format "scan arrival %s %s: SCAN_CLK reaches the reference register %.3f ns after its pin" $mode $corner $low]
    verdict [expr {$high - $low < 0.001}] "scan arrival $mode $corner" \
        [format "%d inputs, reference arrival %.3f to %.3f ns" [llength $found] $low $high]

    set handle [open $arrival_file w]
    puts $handle [format "%.3f" $low]
    close $handle
} message]} {
    puts "FAIL error: [string trim $message]"
    exit 1
}

exit [expr {$::failures > 0}]
