# delays of the routed chip at one corner, the top and its sites linked as one design with the wires of both levels,
# for the simulation of the chip with delays
proc give_up {text} {
    puts "SDF FAIL: $text"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        give_up "cannot read the file of $name"
    }
    return $::env($name)
}

set sdf_options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : {}}]
if {[catch {
    set corner $::env(SDF_CORNER)
    set corner_files {
        slow {cells slow_1p08V_125C srams slow_1p08V_125C}
        fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
        typ {cells typ_1p20V_25C srams typ_1p20V_25C}
    }
    if {![dict exists $corner_files $corner]} {
        give_up "unknown corner $corner"
    }
    set_thread_count 4

    # libraries at the corner, with no view of fba_site, so that the sites link from their netlist
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_files $corner cells].lib
    foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
        read_liberty $sram_dir/lib/${name}_[dict get $corner_files $corner srams].lib
    }

    # both levels
    read_verilog [input_file SDF_SITE_NETLIST]
    read_verilog [input_file SDF_TOP_NETLIST]
    link_design -hier fba_top
    set sites [lsort [lmap cell [get_cells -filter "ref_name == fba_site" *] {get_full_name $cell}]]
    if {$sites ne {u_site0 u_site1 u_site2 u_site3}} {
        give_up "the top holds the sites {$sites}"
    }

    # board drivers and loads
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.02 [all_outputs]

    # wires of each level, the site's once per instance
    read_spef [input_file SDF_TOP_SPEF]
    set site_spef [input_file SDF_SITE_SPEF]
    foreach site $sites {
        read_spef -path $site $site_spef
    }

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
    set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
    puts "sdf $corner: $cells cells in the top and [llength $sites] sites, $unannotated drivers without parasitics, none with loads"

    write_sdf -divider . -digits 4 -no_timestamp {*}$::sdf_options $::env(SDF_OUT).partial

    # data checks of scan flops
    # the library checks SCD only while SCE is high and D only while it is low, and each mode's constraints disable
    # the other pin's arcs, but the kit's Verilog model checks both pins at every edge. In BUF and DIR the chains
    # toggle across clock domains, and in shift the functional inputs do, so the rows of the pin that the mode leaves
    # unused are left out, and the model keeps its own zero limits there.
    set mode [expr {[info exists ::env(SDF_MODE)] ? $::env(SDF_MODE) : "func"}]
    set unused_checks {
        func {pin SCD text "scan data checks of scan flops left out, for the functional modes"}
        shift {pin D text "functional data checks of scan flops left out, for shift"}
    }
    if {![dict exists $unused_checks $mode]} {
        give_up "unknown mode $mode"
    }
    set unused_pin [dict get $unused_checks $mode pin]
    set in [open $::env(SDF_OUT).partial r]
    set out [open $::env(SDF_OUT).filtered w]
    set scan_cell 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
            set scan_cell [string match sg13g2_sdf* $cell_type]
        } elseif {$scan_cell && [regexp "^\\s*\\((SETUP|HOLD|SETUPHOLD) \\((posedge|negedge) $unused_pin\\)" $line]} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$dropped} {
        give_up "no $unused_pin check of a scan flop in the SDF"
    }
    file rename -force $::env(SDF_OUT).filtered $::env(SDF_OUT)
    file delete $::env(SDF_OUT).partial
    puts "sdf $corner: $dropped [dict get $unused_checks $mode text]"
} message]} {
    give_up $message
}
if {![file exists $::env(SDF_OUT)] || [file size $::env(SDF_OUT)] == 0} {
    give_up "no SDF written"
}
puts "SDF PASS: $corner, $::env(SDF_OUT)"
