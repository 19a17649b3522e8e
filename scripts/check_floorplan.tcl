set block $::env(FLOORPLAN_BLOCK)
set def_file $::env(FLOORPLAN_DEF)
set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/$block/setup.tcl"}]
set pin_order_file [expr {[info exists ::env(FLOORPLAN_PIN_ORDER)] ? $::env(FLOORPLAN_PIN_ORDER) : "flow/fba_top/pin_order.tcl"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# targets
set targets {
    fba_site {utilization 0.62 utilization_below 0.04 keep_out 40.0 top_layer Metal5 supply_layer TopMetal1 chains 2}
    fba_top {utilization 0.68 utilization_below 0.04 keep_out 0.0 top_layer Metal5 supply_layer TopMetal2 chains 2
             channel 30.0 die_area 7.0 aspect 1.6667 aspect_tolerance 0.05 sites 4}
}

# misses listed as open in the pending file, by a key without a colon, with their figure and reason
set pending_file [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : "tb/pending"}]
set pending {}
if {[file readable $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s} $line -> key] && ![string match *:* $key]} {
            lappend pending $key
        }
    }
    close $channel
}

set failures 0
set open_items 0
proc verdict {ok item text {key ""}} {
    set listed [expr {$key ne "" && $key in $::pending}]
    if {$ok && $listed} {
        set ok 0
        set listed 0
        set text "$text; listed as open under $key, which must go"
    }
    if {!$ok && $listed} {
        incr ::open_items
        puts [format "%-4s %-22s %s (open: %s)" OPEN $item $text $key]
        return
    }
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc give_up {text} {
    verdict 0 read $text
    exit 1
}

if {![dict exists $targets $block]} {
    give_up "no targets for block $block"
}
set target [dict get $targets $block]

# flow settings, read as plain variables
proc read_settings {file names} {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
    set reader [interp create -safe]
    interp expose $reader source
    $reader eval {proc unknown args {return ""}}
    foreach name {kit platform out block} {
        $reader eval [list set $name ""]
    }
    if {[catch {$reader eval [list source $file]} message]} {
        give_up "cannot read $file: $message"
    }
    set found {}
    foreach name $names {
        if {[$reader eval [list info exists $name]]} {
            dict set found $name [$reader eval [list set $name]]
        }
    }
    interp delete $reader
    return $found
}

set settings [read_settings $settings_file {utilization keep_out signal_layers scan_chains}]

# layout
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.lef]
if {[info exists ::env(FLOORPLAN_LEFS)]} {
    set lefs $::env(FLOORPLAN_LEFS)
} elseif {$block eq "fba_top"} {
    lappend lefs [expr {[info exists ::env(FLOORPLAN_SITE_LEF)] ? $::env(FLOORPLAN_SITE_LEF) : "build/fba_site/fba_site.lef"}]
}
foreach lef $lefs {
    if {![file readable $lef] || [catch {read_lef $lef} message]} {
        give_up "cannot read $lef"
    }
}
if {![file readable $def_file] || [catch {read_def $def_file} message]} {
    give_up "cannot read $def_file"
}
set block_db [ord::get_db_block]
if {$block_db eq "NULL" || [$block_db getName] ne $block} {
    give_up "$def_file holds no design $block"
}
set per_micron [$block_db getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::per_micron}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clip {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

proc overlap {a b} {
    lassign [clip $a $b] x0 y0 x1 y1
    return [expr {$x1 > $x0 && $y1 > $y0}]
}

# area covered by a list of boxes, counting overlaps once
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            lappend xs $x0 $x1
        }
    }
    set xs [lsort -integer -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $top} {
                set covered [expr {$covered + $y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                set covered [expr {$covered + $y1 - $top}]
                set top $y1
            }
        }
        set area [expr {$area + double($right - $left) * $covered}]
    }
    return [expr {$area / $::per_micron / $::per_micron}]
}

proc rect_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set die [rect_of [$block_db getDieArea]]
set core [rect_of [$block_db getCoreArea]]
set macros {}
set cells {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
    }
}
set blockages {}
foreach blockage [$block_db getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [clip [box_of $blockage] $core]
    }
}

# macro orientation
set allowed [dict create RM_IHPSG13_1P_256x32_c2_bm_bist {R0 MX} RM_IHPSG13_2P_256x16_c2_bm_bist {R0 MX} fba_site {R0 MY}]
set turned {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {![dict exists $allowed $name] || [$inst getOrient] ni [dict get $allowed $name]} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {[llength $macros] > 0 && ![llength $turned]}] "macro orientation" \
    [expr {[llength $turned] ? "turned: [join $turned {, }]" : "[llength $macros] macros, SRAMs R0 or MX, sites R0 or MY"}]

# keep-outs at SRAM pin edges
set keep_out [dict get $target keep_out]
set keep_out_setting [expr {[dict exists $settings keep_out] ? [dict get $settings keep_out] : 0}]
if {$keep_out > 0} {
    verdict [expr {$keep_out_setting >= $keep_out}] "keep-out setting" "keep_out $keep_out_setting um, at least $keep_out um"
}
set intruders 0
set zones 0
foreach inst $macros {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set low 0
    set high 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getBBox] eq "NULL"} continue
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
        if {$pin_y - $y0 < $y1 - $pin_y} {
            incr low
        } else {
            incr high
        }
    }
    set depth [expr {round($keep_out * $per_micron)}]
    set edges {}
    if {$low} {
        lappend edges [list $x0 [expr {$y0 - $depth}] $x1 $y0]
    }
    if {$high} {
        lappend edges [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
    }
    foreach zone $edges {
        incr zones
        foreach cell $cells {
            if {[overlap [box_of $cell] $zone]} {
                incr intruders
            }
        }
    }
}
if {$block eq "fba_site"} {
    verdict [expr {$zones > 0 && $intruders == 0}] "keep-outs" "$zones pin edges, $intruders cells within $keep_out um of them"
} else {
    verdict [expr {$zones == 0}] "keep-outs" "$zones SRAM pin edges at the top, whose SRAMs all stand inside the sites"
}

# utilization
set cell_area 0.0
foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set goal [dict get $target utilization]
# the figure is a ceiling; the floor catches an outline that wastes area
set floor [expr {$goal - [dict get $target utilization_below]}]
set setting [expr {[dict exists $settings utilization] ? [dict get $settings utilization] : 0}]
verdict [expr {abs($setting - $goal) < 1e-6}] "utilization setting" "utilization $setting, target $goal"
if {$block eq "fba_site"} {
    set macro_area [union_area [lmap inst $macros {clip [box_of $inst] $core}]]
    set taken [union_area [concat [lmap inst $macros {clip [box_of $inst] $core}] $blockages]]
    lassign $core x0 y0 x1 y1
    set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set used [expr {($cell_area + $macro_area) / $core_area}]
    verdict [expr {$used <= $goal && $used >= $floor}] "core utilization" \
        [format "%.2f%% of %.0f um2 core (cells and SRAMs), at most %.0f%% and at least %.0f%%; cells %.0f um2, %.1f%% of the core less SRAMs and keep-outs" \
            [expr {100 * $used}] $core_area [expr {100 * $goal}] [expr {100 * $floor}] $cell_area [expr {100 * $cell_area / ($core_area - $taken)}]] \
        floorplan-$block-utilization
} else {
    set band_top [lindex $die 3]
    foreach inst $macros {
        set band_top [expr {min($band_top, [lindex [box_of $inst] 1])}]
    }
    set rows {}
    foreach row [$block_db getRows] {
        set box [box_of $row]
        if {[lindex $box 3] <= $band_top} {
            lappend rows $box
        }
    }
    set band_area [expr {[union_area $rows] - [union_area [lmap box $blockages {clip $box [list [lindex $core 0] [lindex $core 1] [lindex $core 2] $band_top]}]]}]
    set band_cells 0.0
    set outside 0
    foreach cell $cells {
        lassign [box_of $cell] x0 y0 x1 y1
        set master [$cell getMaster]
        if {$y1 <= $band_top} {
            set band_cells [expr {$band_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        } else {
            incr outside
        }
    }
    set used [expr {$band_area > 0 ? $band_cells / $band_area : 0}]
    verdict [expr {$used <= $goal && $used >= $floor}] "band utilization" \
        [format "%.2f%% of %.0f um2 of band rows, at most %.0f%% and at least %.0f%%, cells %.0f um2, %d cells above the band" \
            [expr {100 * $used}] $band_area [expr {100 * $goal}] [expr {100 * $floor}] $band_cells $outside] \
        floorplan-$block-utilization
}

# pins
proc pin_sides {} {
    lassign $::die dx0 dy0 dx1 dy1
    set sides {}
    foreach bterm [$::block_db getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {$box eq "NULL" || [$box xMax] <= [$box xMin]} {
            dict set sides [$bterm getName] {none 0}
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list south [expr {$y - $dy0}] north [expr {$dy1 - $y}] west [expr {$x - $dx0}] east [expr {$dx1 - $x}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        dict set sides [$bterm getName] [list $side [expr {$side in {south north} ? $x : $y}]]
    }
    return $sides
}
set sides [pin_sides]
if {$block eq "fba_site"} {
    set astray [dict keys [dict filter $sides script {name place} {expr {[lindex $place 0] ne "south"}}]]
    verdict [expr {[dict size $sides] > 0 && ![llength $astray]}] "pin sides" \
        [expr {[llength $astray] ? "off the south edge: [lrange $astray 0 9]" : "[dict size $sides] ports on the south edge"}]
} else {
    set order [read_settings $pin_order_file {pins_south pins_north pins_west}]
    foreach side {south north west} {
        if {![dict exists $order pins_$side]} {
            give_up "$pin_order_file gives no pins_$side"
        }
        set wanted [dict get $order pins_$side]
        set found [lmap entry [lsort -integer -index 1 [lmap {name place} $sides {
            if {[lindex $place 0] ne $side} continue
            list $name [lindex $place 1]
        }]] {lindex $entry 0}]
        verdict [expr {$found eq $wanted}] "pins $side" \
            [expr {$found eq $wanted ? "[llength $found] pins in the order of the pin-order file" : "placed [lrange $found 0 5] .., wanted [lrange $wanted 0 5] .."}]
    }
    set listed [concat {*}[dict values $order]]
    set missing [lmap name [dict keys $sides] {expr {$name in $listed ? [continue] : $name}}]
    verdict [expr {![llength $missing]}] "pins listed" [expr {[llength $missing] ? "not in the pin-order file: $missing" : "every port is in the pin-order file"}]
}

# routing layers
set top_layer [dict get $target top_layer]
set layers [expr {[dict exists $settings signal_layers] ? [dict get $settings signal_layers] : ""}]
verdict [expr {[lindex [split $layers -] end] eq $top_layer}] "signal layer setting" "signal_layers $layers, top signal layer $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set higher {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend higher [$layer getName]
    }
}
set text [read [set channel [open $def_file]]]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set above 0
if {$start >= 0 && $end > $start} {
    foreach net [split [string range $text $start $end] ";"] {
        foreach layer $higher {
            if {[string first " $layer " $net] >= 0} {
                incr above
                break
            }
        }
    }
}
verdict [expr {$above == 0}] "signal wires" "$above signal nets wired above $top_layer"
set supply_layer [dict get $target supply_layer]
set supply_pins {}
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
verdict [expr {$supply_pins eq [list $supply_layer]}] "supply pins" "supply pins on [expr {[llength $supply_pins] ? $supply_pins : {no layer}}], wanted $supply_layer"

# outline of the top
if {$block eq "fba_top"} {
    set sites [lsort -integer -index 0 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne "fba_site"} continue
        box_of $inst
    }]]
    set widest 0.0
    set row_bottoms [lsort -unique [lmap box $sites {lindex $box 1}]]
    foreach left [lrange $sites 0 end-1] right [lrange $sites 1 end] {
        set widest [expr {max($widest, [um [expr {[lindex $right 0] - [lindex $left 2]}]])}]
    }
    verdict [expr {[llength $sites] == [dict get $target sites] && [llength $row_bottoms] == 1}] "site row" \
        "[llength $sites] sites, [llength $row_bottoms] row bottoms"
    verdict [expr {$widest <= [dict get $target channel]}] "channels" [format "widest %.2f um, at most %.0f um" $widest [dict get $target channel]]
    lassign $die x0 y0 x1 y1
    set width [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]
    set area [expr {$width * $height / 1e6}]
    verdict [expr {$area <= [dict get $target die_area]}] "die area" [format "%.2f x %.2f um, %.3f mm2, at most %.1f mm2" $width $height $area [dict get $target die_area]]
    set aspect [expr {$width / $height}]
    verdict [expr {abs($aspect / [dict get $target aspect] - 1) <= [dict get $target aspect_tolerance]}] "die aspect" \
        [format "%.3f, target 5:3 within %.0f%%" $aspect [expr {100 * [dict get $target aspect_tolerance]}]]
}

# scan chains, traced back from each scan output through repair buffers, scan data pins and lockup latches
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            return [expr {[llength $ports] ? [list port [lindex $ports 0]] : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_sdf* $master]} {
            return [list cell $inst SCD]
        } elseif {[string match sg13g2_dllrq* $master]} {
            return [list cell $inst D]
        } else {
            return ""
        }
    }
    return ""
}
set chains 0
set expected [dict get $target chains]
set chain_lengths {}
set pairs [expr {[dict exists $settings scan_chains] ? [dict get $settings scan_chains] : {}}]
foreach pair $pairs {
    lassign $pair input output
    set bterm [$block_db findBTerm $output]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set step [source_of [$bterm getNet]]
    set length 0
    while {[lindex $step 0] eq "cell" && $length < 100000} {
        lassign $step kind inst pin
        set step [source_of [[$inst findITerm $pin] getNet]]
        incr length
    }
    if {$step eq [list port $input] && $length > 0} {
        incr chains
        lappend chain_lengths "$input $length"
    }
}
verdict [expr {[llength $pairs] == $expected && $chains == $expected}] "scan chains" \
    "$chains of $expected chains run from scan input to scan output ([join $chain_lengths {, }])"

if {$failures} {
    puts "FLOORPLAN FAIL $block: $failures items"
} elseif {$open_items} {
    puts "FLOORPLAN OPEN $block: $open_items items listed as open in $pending_file"
} else {
    puts "FLOORPLAN PASS $block"
}
exit [expr {$failures ? 1 : 0}]
