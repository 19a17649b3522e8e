set block $::env(BLOCK)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow fast}
set corner_files {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

set_thread_count $::env(THREADS)
file mkdir $out/reports

# hooks of the installed tools, kept apart so that the scripts stay portable
set hook_options {}
foreach hook $::env(HOOKS) {
    source $hook
}

proc sram_lib {name corner} {
    set temperature [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    return $::kit/sg13g2_sram/lib/${name}_${temperature}.lib
}

proc read_libraries {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::macros {
        read_lef [dict get $macro lef]
    }
    define_corners {*}$::corners
    set ::corner_libs {}
    foreach corner $::corners {
        set files [list $::platform/lib/sg13g2_stdcell_[dict get $::corner_files $corner].lib]
        foreach macro $::macros {
            lappend files [dict get $macro $corner]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set ::corner_libs $corner $files
    }
}

proc tool_options {command} {
    if {[dict exists $::hook_options $command]} {
        return [dict get $::hook_options $command]
    }
    return {}
}

# behind the tree the constraints are read again, so that port budgets follow the registers' mean clock arrival
# the first mode is timed at the corners' own scenes, and each further mode gets a scene at every corner
proc read_constraints {{tree_built 0} {all_modes 1}} {
    set ::clock_tree_built $tree_built
    set names [dict keys $::modes]
    if {!$all_modes} {
        set names [lrange $names 0 0]
    }
    foreach mode $names {
        read_sdc -mode $mode [dict get $::modes $mode]
    }
    set scenes [lmap scene [get_scenes] {$scene name}]
    foreach mode [lrange $names 1 end] {
        foreach corner $::corners {
            if {"${mode}_$corner" ni $scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
            }
        }
    }
    if {$tree_built} {
        foreach mode $names {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $names 0]
    source $::platform/setRC.tcl
    if {[info exists ::layer_rc]} {
        dict for {layer values} $::layer_rc {
            set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
        }
    }
    set_dont_use $::dont_use
}

proc open_stage {name {tree_built 0}} {
    read_libraries
    read_db $::out/$name.odb
    read_constraints $tree_built
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name {def 0}} {
    write_db $::out/$name.odb
    if {$def} {
        write_def $::out/$name.def
    }
}

proc report_stage {name} {
    set file $::out/reports/$name.rpt
    set channel [open $file w]
    foreach scene [get_scenes] {
        set scene [$scene name]
        puts $channel "scene $scene"
        puts $channel "  setup wns [format %.3f [sta::worst_slack -max -scene $scene]] tns [format %.3f [sta::total_negative_slack -max -scene $scene]]"
        puts $channel "  hold wns [format %.3f [sta::worst_slack -min -scene $scene]] tns [format %.3f [sta::total_negative_slack -min -scene $scene]]"
    }
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts $channel "cells $count area [format %.1f $area]"
    close $channel
    report_checks -path_delay max -scenes slow -group_path_count 5 > $::out/reports/$name.setup.rpt
    report_checks -path_delay min -scenes [lmap scene [get_scenes] {$scene name}] -group_path_count 5 > $::out/reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/reports/$name.electrical.rpt
}

proc insts_of_masters {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
