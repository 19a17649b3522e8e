set block_db [ord::get_db_block]
set root_net [[$block_db findBTerm core_clk] getNet]

# registers that take an SRAM's read data, through the buffers that repair put on the way
proc capture_registers {sram} {
    set found {}
    set queue {}
    foreach iterm [$sram getITerms] {
        if {[regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {$inst eq $sram || [$iterm isOutputSignal]} {
                continue
            }
            if {[string match sg13g2_*df* $cell]} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                lappend queue [[$inst findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# the clock gate that an SRAM shares with its capture registers, which must clock them alone
proc branch_gate {pins captures} {
    set net [[lindex $pins 0] getNet]
    if {$net eq $::root_net} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$net eq "NULL" || $driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
        error "clock: [[[lindex $pins 0] getInst] getName] is clocked neither by core_clk nor by a clock gate"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set wanted [concat $pins [lmap inst $captures {$inst findITerm CLK}]]
    if {[lsort $loads] ne [lsort $wanted]} {
        error "clock: the gate [[$driver getInst] getName] clocks other registers than the SRAM and its capture registers"
    }
    return [$driver getInst]
}

# each SRAM and its capture registers, or the clock gate that they share, leave the register tree, and get a
# branch of their own once it is built
set branches {}
foreach sram [insts_of_masters {RM_IHPSG13_*}] {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    set captures [capture_registers $sram]
    set gate [branch_gate $pins $captures]
    if {$gate eq ""} {
        set clock_pins [concat $pins [lmap inst $captures {$inst findITerm CLK}]]
    } else {
        set clock_pins [list [$gate findITerm CLK]]
    }
    foreach iterm $clock_pins {
        if {[$iterm getNet] ne $root_net} {
            error "clock: [[$iterm getInst] getName] is not clocked by core_clk directly"
        }
        $iterm disconnect
    }
    lappend branches [list $sram $pins $captures $gate]
}

# the kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 150 \
    {*}[tool_options clock_tree_synthesis]
detailed_placement
read_constraints 1
estimate_parasitics -placement

proc late_arrival {pin} {
    return [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# the buffer is named after its net, which a netlist keeps apart from instance names
proc clock_buffer {name size x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_$size] ${name}_buffer]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# the branches are balanced to the mean of the tree's registers
set tree_pins {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0.0 && $arrival < 100.0} {
        lappend tree_pins [get_full_name $pin]
    }
}
set tree_arrival [mean_arrival $tree_pins]
# nets of the ungated tree, from the clock pin through buffers alone
set tree_nets {}
set queue [list $root_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}

# a branch: a tap on the tree, from which one buffer clocks the SRAM and two levels clock its capture registers,
# leaves of up to 8 by position; the two share the tree down to the tap, and the SRAM leads by one buffer's delay;
# a clock gate of the branch stands on the tap, and the SRAM buffer and the capture driver hang from its output
foreach branch $branches {
    lassign $branch sram pins captures gate
    set name [string map {. _} [$sram getName]]

    set leaves {}
    set count [expr {int(ceil([llength $captures] / 8.0))}]
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $captures]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set leaf 0} {$leaf < $count} {incr leaf} {
        set group [lrange $ordered [expr {$leaf * $size}] [expr {($leaf + 1) * $size - 1}]]
        set buffer [clock_buffer clock_${name}_leaf_$leaf 8 {*}[centre $group]]
        foreach inst $group {
            [$inst findITerm CLK] connect [[$buffer findITerm X] getNet]
        }
        lappend leaves $buffer
    }
    set driver [clock_buffer clock_${name}_capture 16 {*}[centre $leaves]]
    foreach leaf $leaves {
        [$leaf findITerm A] connect [[$driver findITerm X] getNet]
    }
    set box [[lindex $pins 0] getBBox]
    set sram_buffer [clock_buffer clock_${name}_sram 8 [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {[[$sram getBBox] yMin] - [dbu $keep_out] - 4 * [[[lindex [$block_db getRows] 0] getSite] getHeight]}]]
    foreach iterm $pins {
        $iterm connect [[$sram_buffer findITerm X] getNet]
    }
    set capture_pins [lmap inst $captures {concat [$inst getName]/CLK}]
    set sram_pin [$sram getName]/[[[lindex $pins 0] getMTerm] getName]

    # a gate delays both sides, so its taps may lie further up the tree; its weak output leaves the SRAM buffer
    # too little lead over the capture driver, which may therefore hang from a buffer of its own behind the gate
    # the gate hangs from a buffer at the tap, whose small input keeps the gate's wire off the tree's registers
    lassign [centre [list $driver]] x y
    set tap_reach [expr {$gate eq "" ? 1.2 : 2.0}]
    if {$gate ne ""} {
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        set gate_net [[$gate findITerm GCLK] getNet]
        [$sram_buffer findITerm A] connect $gate_net
        set delay [clock_buffer clock_${name}_delay 4 $x $y]
        [$delay findITerm A] connect $gate_net
        set tap_buffer [clock_buffer clock_${name}_tap 8 $x $y]
        [$gate findITerm CLK] connect [[$tap_buffer findITerm X] getNet]
    }

    # taps: the nearest tree nets with room for two loads; the capture side takes no buffer under sg13g2_buf_4,
    # because the wires of weaker leaves made the routed branch up to 0.2 ns later than the placement estimate
    set taps {}
    foreach net $tree_nets {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || [llength [$net getITerms]] > 7 || [string match clock_* [$net getName]]} {
            continue
        }
        set source [late_arrival [[$output getInst] getName]/[[$output getMTerm] getName]]
        if {$source < $tree_arrival - $tap_reach || $source > $tree_arrival - 0.15} {
            continue
        }
        lassign [centre [list [$output getInst]]] net_x net_y
        lappend taps [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    }

    # the sizes and taps tried together: the offset must fall inside the window less the margin, and the capture
    # registers' distance from the tree's mean and the offset's from the planned one are kept smallest; the SRAM
    # hangs from the tap, or from the net one buffer above it where the tap itself cannot give the offset
    set low [expr {[lindex $sram_clock_window 0] + $sram_clock_margin}]
    set high [expr {[lindex $sram_clock_window 1] - $sram_clock_margin}]
    set chosen {}
    set offsets {}
    foreach sram_level [expr {$gate eq "" ? {tap above} : {direct delayed}}] {
        if {$gate ne ""} {
            [$driver findITerm A] connect [expr {$sram_level eq "direct" ? $gate_net : [[$delay findITerm X] getNet]}]
        }
        set size_pairs {}
        foreach delay_size [expr {$sram_level eq "delayed" ? {16 8 4} : {{}}}] {
            foreach driver_size {16 8 4} {
                lappend size_pairs $delay_size $driver_size
            }
        }
        foreach entry [lrange [lsort -real -index 1 $taps] 0 63] {
            set net [lindex $entry 0]
            set sram_tap $net
            if {$sram_level eq "above"} {
                set sram_tap [[[[$net getFirstOutput] getInst] findITerm A] getNet]
                if {$sram_tap eq "NULL" || [llength [$sram_tap getITerms]] > 7} {
                    continue
                }
            }
            if {$gate eq ""} {
                [$driver findITerm A] connect $net
                [$sram_buffer findITerm A] connect $sram_tap
            } else {
                set box [[[$net getFirstOutput] getInst] getBBox]
                $tap_buffer setLocation [$box xMin] [$box yMin]
                [$tap_buffer findITerm A] connect $net
            }
            foreach {delay_size driver_size} $size_pairs {
                if {$delay_size ne ""} {
                    $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_$delay_size]
                }
                $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$driver_size]
                foreach leaf_size {8 4} {
                    foreach leaf $leaves {
                        $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_$leaf_size]
                    }
                    foreach sram_size {16 8 4 2} {
                        $sram_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$sram_size]
                        estimate_parasitics -placement
                        set capture_arrival [mean_arrival $capture_pins]
                        set offset [expr {$capture_arrival - [late_arrival $sram_pin]}]
                        lappend offsets $offset
                        # the SRAM leads the tree's mean by no more than the window and margin either, which bounds the skew
                        if {$offset < $low || $offset > $high
                                || $capture_arrival - $offset < $tree_arrival - [lindex $sram_clock_window 1] - $sram_clock_margin} {
                            continue
                        }
                        set error [expr {abs($capture_arrival - $tree_arrival - $sram_capture_lag) + 0.5 * abs($offset - $sram_clock_offset)}]
                        if {$chosen eq "" || $error < [lindex $chosen end]} {
                            set chosen [list $sram_level $net $delay_size $driver_size $leaf_size $sram_tap $sram_size \
                                $offset $capture_arrival $error]
                        }
                    }
                }
            }
            if {$gate eq ""} {
                [$driver findITerm A] disconnect
                [$sram_buffer findITerm A] disconnect
            } else {
                [$tap_buffer findITerm A] disconnect
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        set offsets [lsort -real $offsets]
        error "clock: no tap or sizes put the offset of [$sram getName] inside $low to $high ns (tried [lindex $offsets 0] to [lindex $offsets end] ns)"
    }
    lassign $chosen sram_level net delay_size driver_size leaf_size sram_tap sram_size offset capture_arrival
    if {$gate eq ""} {
        [$driver findITerm A] connect $net
        [$sram_buffer findITerm A] connect $sram_tap
    } else {
        set box [[[$net getFirstOutput] getInst] getBBox]
        $tap_buffer setLocation [$box xMin] [$box yMin]
        [$tap_buffer findITerm A] connect $net
        set sram_tap $gate_net
        if {$sram_level eq "direct"} {
            [$driver findITerm A] connect $gate_net
            set delay_net [[$delay findITerm X] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
        } else {
            [$driver findITerm A] connect [[$delay findITerm X] getNet]
            $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_$delay_size]
        }
    }
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$driver_size]
    foreach leaf $leaves {
        $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_$leaf_size]
    }
    $sram_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$sram_size]
    puts [format "clock: %s, %d capture registers from %s%s on %d leaves (sg13g2_buf_%s, sg13g2_buf_%s) at %.3f ns against the tree's %.3f ns, SRAM from %s by sg13g2_buf_%s, offset %.3f ns" \
        [$sram getName] [llength $captures] [$net getName] \
        [expr {$gate eq "" ? "" : " through a buffer, [$gate getName][expr {$sram_level eq {delayed} ? " and sg13g2_buf_$delay_size" : {}}]"}] \
        [llength $leaves] $driver_size $leaf_size $capture_arrival $tree_arrival [$sram_tap getName] $sram_size $offset]
}
estimate_parasitics -placement

# leaves whose registers the tree builder left far after the tree's mean hang from an earlier net nearby, or else
# their parent buffer does, so that the ungated tree's sinks stay within the skew that the SRAM branches leave
set late_limit 0.08

proc earlier_net {inst lateness exclude} {
    set wanted [expr {[late_arrival [$inst getName]/A] - $lateness}]
    lassign [centre [list $inst]] x y
    set best {}
    foreach candidate $::tree_nets {
        set output [$candidate getFirstOutput]
        if {$candidate in $exclude || $output eq "NULL" || [llength [$candidate getITerms]] > 8
                || [string match clock_* [$candidate getName]]} {
            continue
        }
        set source [late_arrival [[$output getInst] getName]/[[$output getMTerm] getName]]
        if {abs($source - $wanted) > 0.1} {
            continue
        }
        # a branch's tap keeps its load, on which the branch's offset was chosen
        if {[llength [lsearch -all -glob [lmap iterm [$candidate getITerms] {[$iterm getInst] getName}] clock_*]]} {
            continue
        }
        lassign [centre [list [$output getInst]]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $candidate $distance]
        }
    }
    return [lindex $best 0]
}

foreach net $tree_nets {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {![llength $pins]} {
        continue
    }
    set before [mean_arrival $pins]
    set lateness [expr {$before - $tree_arrival}]
    if {$lateness < $late_limit} {
        continue
    }
    set moved [[$net getFirstOutput] getInst]
    set parent [[$moved findITerm A] getNet]
    set target [earlier_net $moved $lateness [list $net $parent]]
    if {$target eq "" && [$parent getFirstOutput] ne "NULL"} {
        set moved [[$parent getFirstOutput] getInst]
        set target [earlier_net $moved $lateness [list $net $parent [[$moved findITerm A] getNet]]]
    }
    if {$target ne ""} {
        [$moved findITerm A] connect $target
        estimate_parasitics -placement
        puts [format "clock: %s moved to %s, the %d registers of %s from %.3f to %.3f ns against the tree's %.3f ns" \
            [$moved getName] [$target getName] [llength $pins] [$net getName] $before [mean_arrival $pins] $tree_arrival]
    }
}

# registers still late move to the nearest leaf with room whose registers arrive at the tree's mean
set on_time {}
foreach net $tree_nets {
    if {![string match clknet_leaf_* [$net getName]] || [llength [$net getITerms]] > 8} {
        continue
    }
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    if {[llength $pins] && abs([mean_arrival $pins] - $tree_arrival) < 0.05} {
        lappend on_time $net
    }
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival - $tree_arrival < $late_limit + 0.04} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    lassign [centre [list [$iterm getInst]]] x y
    set best {}
    foreach candidate $on_time {
        if {[llength [$candidate getITerms]] > 8} {
            continue
        }
        lassign [centre [list [[$candidate getFirstOutput] getInst]]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < [dbu 150.0] && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $candidate $distance]
        }
    }
    if {$best eq ""} {
        puts [format "clock: %s at %.3f ns against the tree's %.3f ns finds no leaf with room" $name $arrival $tree_arrival]
        continue
    }
    $iterm connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "clock: %s moved from %s to %s, from %.3f to %.3f ns" $name [$net getName] [[lindex $best 0] getName] \
        $arrival [get_property $pin arrival_max_rise]]
}

# buffers that the moves left without loads go, up the tree
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block_db getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    if {$removed} {
        puts "clock: $removed tree buffers without loads removed"
    }
}
estimate_parasitics -placement
