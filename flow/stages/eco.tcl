source flow/lib/common.tcl
source flow/$block/setup.tcl

# the registers whose fan-in cones the new netlist changes
set eco_registers $::env(ECO_REGISTERS)
if {![llength $eco_registers]} {
    error "eco: no changed registers given for $block"
}

read_libraries
read_db $::env(ECO_START)
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set db_block [ord::get_db_block]

# start state
remove_fillers
set start_cells {}
foreach inst [$db_block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]] [$inst getPlacementStatus]]
}
set start_wires {}
foreach net [$db_block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set start_wires [$net getName] [list [$wire getLength] [$wire count]]
    }
}
estimate_parasitics -placement
set start_electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# patch from the new netlist
set lefs [list $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    lappend lefs [dict get $macro lef]
}
set lef_options [concat {*}[lmap lef $lefs {list --lef $lef}]]
exec python3 scripts/eco_cones.py --netlist $::env(ECO_NETLIST) --start-netlist [file rootname $::env(ECO_START)].v \
    {*}$lef_options --output $out/eco_edits.tcl {*}$eco_registers >@stdout 2>@stderr
source $out/eco_edits.tcl

# sweep the logic that only fed the old data pins
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        return 0
    }
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp|sighold|antenna)} [$master getName]] || [regexp {^clk(buf|load|inv)} [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal] && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
            return 0
        }
    }
    return 1
}
set swept {}
set pending $eco_released
while {[llength $pending]} {
    set net [$db_block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![removable $inst]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [[$input getNet] getName]
                lappend eco_touched [[$input getNet] getName]
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# place the new cells, the old ones locked
foreach inst [$db_block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
set unplaced [lmap name $eco_added {$db_block findInst $name}]
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell isPlaced]} {
                    set box [$cell getBBox]
                    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set x 0
        set y 0
        foreach {px py} $points {
            incr x $px
            incr y $py
        }
        set count [expr {[llength $points] / 2}]
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "eco: no placed neighbour for [lmap inst $waiting {$inst getName}]"
    }
    set unplaced $waiting
}
detailed_placement
global_connect

# repair of the new logic alone
proc cone_slack {delay scene} {
    sta::redirect_string_begin
    report_checks -to $::endpoints -path_delay $delay -scenes $scene -format end
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return "-"
}

proc cone_late {estimate} {
    set late 0
    foreach scene [lmap scene [get_scenes] {$scene name}] {
        set setup [cone_slack max $scene]
        set hold [cone_slack min $scene]
        puts "eco: cone slack on $estimate at $scene setup $setup hold $hold"
        if {($setup ne "-" && $setup < $::setup_margin) || ($hold ne "-" && $hold < $::hold_margin)} {
            set late 1
        }
    }
    return $late
}

# every start cell and every net that the edit left alone is held, so that repairs size and buffer only the new logic and its leaf nets
proc repair_new_logic {estimate} {
    lappend ::repair_rounds $estimate
    set free_nets {}
    foreach name $::eco_touched {
        dict set free_nets $name 1
    }
    set held {}
    foreach inst [$::db_block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend held $inst
        }
    }
    foreach net [$::db_block getNets] {
        if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            lappend held $net
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    set before {}
    foreach inst [$::db_block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -slew_margin 20 -cap_margin 10 {*}[tool_options repair_design]
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap {*}[tool_options repair_timing]
    repair_timing -hold -hold_margin $::hold_margin -skip_pin_swap {*}[tool_options repair_timing]
    foreach object $held {
        $object setDoNotTouch 0
    }
    foreach inst [$::db_block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        if {![dict exists $before $name]} {
            lappend ::repair_cells $name
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend ::eco_touched [[$iterm getNet] getName]
            }
        }
    }
    detailed_placement
    global_connect
}

proc unwire_touched {} {
    foreach name [lsort -unique $::eco_touched] {
        set net [$::db_block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set repair_rounds {}
set repair_cells {}
set endpoints [lmap register $eco_registers {get_pins "[[eco_find register $register] getName]/D"}]
estimate_parasitics -placement
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "eco: slew, capacitance and fanout violations [join $start_electrical /] before, [join $electrical /] after the edit"
if {[cone_late placement] || [tcl::mathop::+ {*}$electrical] > [tcl::mathop::+ {*}$start_electrical]} {
    repair_new_logic placement
}

# route the changed nets again
unwire_touched
global_route -end_incremental -congestion_report_file $out/reports/eco.congestion.rpt

# the placement estimate runs short on the top's long nets, so the cone is timed again on its global routes
estimate_parasitics -global_routing
if {[cone_late "global routes"]} {
    global_route -start_incremental
    repair_new_logic "global routes"
    unwire_touched
    global_route -end_incremental -congestion_report_file $out/reports/eco.congestion.rpt
    estimate_parasitics -global_routing
    cone_late "repaired global routes"
}
set rerouted {}
foreach name [lsort -unique $eco_touched] {
    if {[$db_block findNet $name] ne "NULL"} {
        lappend rerouted $name
    }
}

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/reports/eco.drc.rpt {*}[tool_options detailed_route]

# a repair on the global routes would also rework some thirty release nets that pass the rule only inside the margin,
# clock nets among them, so repairs run only where the detailed wires break the rule
set antenna_rounds 0
while {[set antenna_violations [check_antennas -report_file $out/reports/eco.antenna.rpt]] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $out/reports/eco.drc.rpt {*}[tool_options detailed_route]
}
set drc_count 0
if {[file exists $out/reports/eco.drc.rpt]} {
    set drc_file [open $out/reports/eco.drc.rpt]
    set drc_text [read $drc_file]
    close $drc_file
    set drc_count [regexp -all -line {^\s*violation type} $drc_text]
    if {!$drc_count} {
        set drc_count [regexp -all -line {\S} $drc_text]
    }
}

# old cells stayed locked through the antenna repairs, so diodes could not push them aside
foreach inst [$db_block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 2]
    }
}

# fill cells alone, because the decap cells break the Metal1 rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 12_finish 1
write_verilog $out/12_finish.v

# the timer takes extracted wires only from a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_stage eco

# figures of the change
set added {}
set resized {}
set moved {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        lappend added [list $name $master]
        continue
    }
    lassign [dict get $start_cells $name] start_master start_location
    if {$master ne $start_master} {
        lappend resized [list $name $start_master $master]
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start_location} {
        lappend moved $name
    }
}
set removed {}
dict for {name start} $start_cells {
    if {[$db_block findInst $name] eq "NULL"} {
        lappend removed [list $name [lindex $start 0]]
    }
}
set changed_wires {}
foreach net [$db_block getNets] {
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? {} : [list [$wire getLength] [$wire count]]}]
    set start [expr {[dict exists $start_wires [$net getName]] ? [dict get $start_wires [$net getName]] : {}}]
    if {$now ne $start} {
        lappend changed_wires [$net getName]
    }
}

set report [open $out/reports/eco.rpt a]
puts $report ""
puts $report "registers changed: $eco_registers"
puts $report "cells added [llength $added]"
foreach cell $added {
    puts $report "  [join $cell { }]"
}
puts $report "cells removed [llength $removed]"
foreach cell $removed {
    puts $report "  [join $cell { }]"
}
puts $report "cells resized [llength $resized]"
foreach cell $resized {
    puts $report "  [join $cell { }]"
}
puts $report "cells moved [llength $moved]"
foreach name $moved {
    puts $report "  $name"
}
puts $report "repairs on [expr {[llength $repair_rounds] ? [join $repair_rounds { and }] : {no estimate}}], [llength $repair_cells] cells added by them"
puts $report "nets rerouted [llength $rerouted]"
foreach name $rerouted {
    puts $report "  $name"
}
puts $report "nets whose wires changed [llength $changed_wires]"
foreach name $changed_wires {
    puts $report "  $name"
}
puts $report "router violations $drc_count"
puts $report "antenna violations $antenna_violations after $antenna_rounds repairs"
puts $report "cone slack (ns) at the changed registers' data pins"
puts $report [format "  %-12s %8s %8s" scene setup hold]
foreach scene [lmap scene [get_scenes] {$scene name}] {
    puts $report [format "  %-12s %8s %8s" $scene [cone_slack max $scene] [cone_slack min $scene]]
}
close $report
