# results and inputs
set failures 0
proc verdict {ok item text} {
    if {!$ok} {
        incr ::failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
}

proc give_up {text} {
    verdict 0 read $text
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set file [setting $name]
    if {![file readable $file]} {
        give_up "cannot read $file ($name)"
    }
    return $file
}

# arrivals at a pin as {rise {edge early late} fall {edge early late}}, where edge is the clock edge that causes the transition
proc clock_arrivals {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        foreach {transition early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                if {[dict exists $found $transition]} {
                    error "[get_full_name $pin] has a $transition from both edges of $clock"
                }
                dict set found $transition [list $edge $early $late]
            }
        }
    }
    return $found
}

set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set out [setting TIMING_OUT]
set level fba_top
if {[info exists ::env(TIMING_LEVEL)] && $::env(TIMING_LEVEL) ne ""} {
    set level $::env(TIMING_LEVEL)
}
set case [expr {$level eq "fba_site" ? "site $mode $corner" : "$mode $corner"}]
file mkdir $out
set_thread_count [setting TIMING_THREADS]

# libraries at the corner
# no LEF is read, so the netlists are linked from Liberty alone, as timing needs
set platform [setting FLOW_HOME]/platforms/ihp-sg13g2
set sram_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_files {
    slow {cells slow_1p08V_125C srams slow_1p08V_125C}
    fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
    typ {cells typ_1p20V_25C srams typ_1p20V_25C}
}
if {![dict exists $corner_files $corner]} {
    give_up "unknown corner $corner"
}
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_files $corner cells].lib
foreach name $srams {
    read_liberty $sram_dir/lib/${name}_[dict get $corner_files $corner srams].lib
}

# both levels, the sites by their own netlist, or the site alone
read_verilog [input_file TIMING_SITE_NETLIST]
if {$level eq "fba_site"} {
    link_design fba_site
    set sites {}
    read_spef [input_file TIMING_SITE_SPEF]
} elseif {$level eq "fba_top"} {
    read_verilog [input_file TIMING_TOP_NETLIST]
    link_design -hier fba_top
    set sites [lsort [lmap cell [get_cells -filter "ref_name == fba_site" *] {get_full_name $cell}]]
    if {$sites ne {u_site0 u_site1 u_site2 u_site3}} {
        give_up "the top holds the sites {$sites}"
    }

    # parasitics of each level
    read_spef [input_file TIMING_TOP_SPEF]
    set site_spef [input_file TIMING_SITE_SPEF]
    foreach site $sites {
        read_spef -path $site $site_spef
    }
} else {
    give_up "unknown level $level"
}

# constraints behind the tree
set ::clock_tree_built 1
set sdc_file constraints/$level/$mode.sdc
if {![file readable $sdc_file]} {
    give_up "cannot read $sdc_file"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# every driver with loads must be annotated, so only unconnected macro outputs may be left
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend bare $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
        lappend bare $name
    }
}
if {[llength $bare] || $partial} {
    give_up "[llength $bare] drivers with loads have no parasitics and $partial have them in part (first [lrange $bare 0 2])"
}
