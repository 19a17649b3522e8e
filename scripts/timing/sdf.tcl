# delays of the routed site at one corner, from its extracted wires, for the simulation with delays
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

    # libraries at the corner
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $corner_files $corner cells].lib
    foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
        read_liberty $sram_dir/lib/${name}_[dict get $corner_files $corner srams].lib
    }

    # the routed site and its wires
    read_verilog [input_file SDF_NETLIST]
    link_design fba_site
    read_spef [input_file SDF_SPEF]
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        give_up "cannot read the parasitic annotation report"
    }
    puts "sdf $corner: $unannotated drivers without parasitics"

    write_sdf -divider . -digits 4 -no_timestamp {*}$::sdf_options $::env(SDF_OUT)
} message]} {
    give_up $message
}
if {![file exists $::env(SDF_OUT)] || [file size $::env(SDF_OUT)] == 0} {
    give_up "no SDF written"
}
puts "SDF PASS: $corner, $::env(SDF_OUT)"
