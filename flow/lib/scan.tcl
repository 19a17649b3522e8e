proc scan_twin {name} {
    if {![regsub {^sg13g2_dfrbp(q?)_([12])$} $name {sg13g2_sdfrbp\1_\2} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

proc new_net {name} {
    set block [ord::get_db_block]
    set base $name
    set index 0
    while {[$block findNet $name] ne "NULL"} {
        set name ${base}_[incr index]
    }
    return [odb::dbNet_create $block $name]
}

proc new_inst {master_name name near} {
    set block [ord::get_db_block]
    set base $name
    set index 0
    while {[$block findInst $name] ne "NULL"} {
        set name ${base}_[incr index]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus [$near getPlacementStatus]
    return $inst
}

proc swap_scan_flops {enable} {
    set block [ord::get_db_block]
    set enable_net [port_net $enable]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] ${name}__scan]
        lassign [$inst getLocation] x y
        $scan setLocation $x $y
        $scan setOrient [$inst getOrient]
        $scan setPlacementStatus [$inst getPlacementStatus]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr count
    }
    puts "scan: $count flops swapped"
}

# the net that clocks a register, traced back through buffers, inverters and clock gates
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master -> kind]} {
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
            set input [expr {$kind in {buf inv} ? "A" : "CLK"}]
            set net [[[$driver getInst] findITerm $input] getNet]
            continue
        }
        break
    }
    return [list [$net getName] $inverted]
}

# a first stage: its data comes from a port, a tie or another domain, and it feeds one register of its own domain
proc first_stage {inst domains} {
    set self [dict get $domains [$inst getName]]
    set data [[$inst findITerm D] getNet]
    set driver [$data getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] eq $self} {
            return 0
        }
        if {![dict exists $domains [$source getName]] && ![string match sg13g2_tie* [[$source getMaster] getName]]} {
            return 0
        }
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    return [expr {[[lindex $loads 0] getMTerm] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "D"
        && [dict exists $domains [$next getName]] && [dict get $domains [$next getName]] eq $self}]
}

# a register whose data comes from a register of its own domain, through buffers and inverters alone
proc fed_within {inst domains} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        return 0
    }
    set source [[$driver getInst] getName]
    return [expr {[dict exists $domains $source] && [dict get $domains $source] eq [dict get $domains [$inst getName]]}]
}

# serpentine order over horizontal strips, so that neighbours in a chain are neighbours on the die
proc serpentine {insts} {
    if {![llength $insts]} {
        return {}
    }
    set die [[ord::get_db_block] getDieArea]
    set area [expr {double([$die dx]) * [$die dy]}]
    set strip [expr {max(1.0, sqrt(2.0 * $area / [llength $insts]))}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set flops [insts_of_masters {sg13g2_sdfrbp*}]
    set domains {}
    foreach inst $flops {
        dict set domains [$inst getName] [clock_domain $inst]
    }

    # each domain in one piece within a chain, the core clock first, and every domain shared out over the chains
    set by_domain {}
    foreach inst [serpentine $flops] {
        dict lappend by_domain [dict get $domains [$inst getName]] $inst
    }

    # a block may keep the registers of each clock gate together, so that neighbours in a chain share a clock branch
    if {[info exists ::scan_group_gated] && $::scan_group_gated} {
        foreach domain [dict keys $by_domain] {
            set groups {}
            foreach inst [dict get $by_domain $domain] {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
            dict set by_domain $domain [concat {*}[dict values $groups]]
        }
    }
    set sizes [lsort -integer -decreasing -index 1 [lmap {domain members} $by_domain {list $domain [llength $members]}]]
    set core_domain [lindex $sizes 0 0]
    if {$::scan_core_clock ne ""} {
        set core_net [[[[ord::get_db_block] findInst $::scan_core_clock] findITerm X] getNet]
        set core_domain [list [$core_net getName] 0]
        set sizes [concat [lsearch -all -inline -index 0 -exact $sizes $core_domain] [lsearch -all -inline -index 0 -not -exact $sizes $core_domain]]
    }
    set count [llength $chains]
    set shares [lrepeat $count {}]
    foreach entry $sizes {
        set group [dict get $by_domain [lindex $entry 0]]
        set size [llength $group]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $size / $count}]
            set last [expr {($chain + 1) * $size / $count - 1}]
            lset shares $chain [concat [lindex $shares $chain] [lrange $group $first $last]]
        }
    }

    # the eligible register nearest each scan output joins that output's chain, from whichever share holds it, because
    # a chain's share can lie far from its port (half a site away for the second chain)
    set taken {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set port_box [[[ord::get_db_block] findBTerm [lindex $chains $chain 1]] getBBox]
        set best {}
        for {set from 0} {$from < $count} {incr from} {
            foreach inst [lindex $shares $from] {
                if {$inst in $taken || [dict get $domains [$inst getName]] ne $core_domain || ![fed_within $inst $domains]} {
                    continue
                }
                set box [$inst getBBox]
                set distance [expr {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $inst $from $distance]
                }
            }
        }
        if {$best ne ""} {
            lassign $best inst from
            lappend taken $inst
            set source [lindex $shares $from]
            lset shares $from [lsearch -all -inline -not -exact $source $inst]
            lset shares $chain [concat [lindex $shares $chain] [list $inst]]
        }
    }

    set high_net ""
    set latches 0
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] scan_in scan_out
        set members [lindex $shares $chain]

        # every chain ends on a core clock register fed from its own domain, where the scan outputs are timed, and so never on a synchronizer's first stage
        # of those, the register nearest the scan output port ends it, so that the output's functional path stays short
        set port_box [[[ord::get_db_block] findBTerm $scan_out] getBBox]
        set end -1
        set nearest 0
        for {set index 0} {$index < [llength $members]} {incr index} {
            set inst [lindex $members $index]
            if {[dict get $domains [$inst getName]] ne $core_domain} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])}]
            if {($end < 0 || $distance < $nearest) && [fed_within $inst $domains]} {
                set end $index
                set nearest $distance
            }
        }
        if {$end < 0} {
            error "scan: no core clock register can end the chain to $scan_out"
        }
        set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]

        # a lockup latch after a synchronizer's first stage would be a second load on it, so no domain's run ends there
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set inst [lindex $members $index]
            set domain [dict get $domains [$inst getName]]
            if {![regexp {\.stage1_q($|\$)} [$inst getName]] || [dict get $domains [[lindex $members [expr {$index + 1}]] getName]] eq $domain} {
                continue
            }
            set other [expr {$index - 1}]
            while {$other >= 0 && [dict get $domains [[lindex $members $other] getName]] eq $domain
                    && [regexp {\.stage1_q($|\$)} [[lindex $members $other] getName]]} {
                incr other -1
            }
            if {$other < 0 || [dict get $domains [[lindex $members $other] getName]] ne $domain} {
                error "scan: the run of [lindex $domain 0] in the chain to $scan_out holds only first stages"
            }
            lset members $index [lindex $members $other]
            lset members $other $inst
        }

        set net [port_net $scan_in]
        set previous ""
        foreach inst $members {
            set capture [dict get $domains [$inst getName]]
            set launch [expr {$previous eq "" ? $capture : [dict get $domains [$previous getName]]}]
            # a change between rising and falling edges already has half a cycle of hold margin, and a latch there would race the capture
            if {$launch ne $capture && [lindex $launch 1] == [lindex $capture 1]} {
                # lockup latch: open while the launching clock pin is low, so the next domain's skew is covered
                if {$high_net eq ""} {
                    set tie [new_inst sg13g2_tiehi scan_lockup_tie $inst]
                    set high_net [new_net scan_lockup_high]
                    [$tie findITerm L_HI] connect $high_net
                }
                set latch [new_inst sg13g2_dllrq_1 scan_lockup $inst]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect $high_net
                set net [new_net [$latch getName]_q]
                [$latch findITerm Q] connect $net
                incr latches
            }
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $net
            set net [[$inst findITerm Q] getNet]
            set previous $inst
        }

        # the port's tie gives way to a buffer from the last register
        set out_net [port_net $scan_out]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        set buffer [new_inst sg13g2_buf_2 scan_out_buffer $previous]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        puts "scan: chain $chain from $scan_in to $scan_out, [llength $members] registers"
    }
    puts "scan: $latches lockup latches"
}
