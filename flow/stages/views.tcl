source flow/lib/common.tcl
source flow/$block/setup.tcl

# one corner a session, or every view takes the slow corner's clock-to-output
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set tree_built [expr {[scan $stage %d] >= 9}]
read_libraries
read_db $out/$stage.odb

# the top times these pins from its own drivers
set ::no_port_drivers 1
read_constraints $tree_built 0
# the timer takes the extracted wires only from a SPEF, so the extraction is written and read back
# one extraction serves every corner, where sign-off scales the capacitance by 1.12 (slow) and 0.88 (fast)
if {[scan $stage %d] >= 11} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${block}_$corner.spef
    read_spef $out/${block}_$corner.spef
} elseif {[scan $stage %d] == 10} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef
}
