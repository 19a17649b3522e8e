source flow/lib/common.tcl
source flow/$block/setup.tcl

# one corner a session, or every view takes the slow corner's clock-to-output
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set name ${block}_$corner
set main_mode [lindex [dict keys $modes] 0]
# a block with several functional modes gets a view for each, from that mode's constraints alone
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    if {![dict exists $modes $mode]} {
        error "views: no mode $mode in flow/$block/setup.tcl"
    }
    set modes [dict create $mode [dict get $modes $mode]]
    set name ${block}_${mode}_$corner
}
set tree_built [expr {[scan $stage %d] >= 9}]
read_libraries
read_db $out/$stage.odb

# the top times these pins from its own drivers
set ::no_port_drivers 1
read_constraints $tree_built 0
# the timer takes the extracted wires only from a SPEF, so the extraction is written and read back
# the rules hold one nominal corner: the slow view takes its capacitance 12% up and the fast one 12% down,
# the spread of the kit's extraction that the top's sign-off applies
if {[scan $stage %d] >= 11} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$name.spef
    set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set spef [open $out/$name.spef]
    set text [read $spef]
    close $spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
        error "views: no capacitance unit line in $out/$name.spef"
    }
    set spef [open $out/$name.spef w]
    puts -nonewline $spef $text
    close $spef
    read_spef $out/$name.spef
} elseif {[scan $stage %d] == 10} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $name -cell_name $block $out/$name.lib

# the abstract is the same in every mode, so only the main mode's slow session writes it
if {$corner eq "slow" && [lindex [dict keys $modes] 0] eq $main_mode} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef
}
