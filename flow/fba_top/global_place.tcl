# output registers of the readout pins and RCLK, in the two rows nearest the south edge, in pin order
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set row_site [[lindex [$block_db getRows] 0] getSite]
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

# the register behind a readout pin
# an inverter from synthesis may stand between a set register and its pin, and the RST_N gate between HOLD, RD_V or
# ABORT and theirs; the gate's input that leads back to a port is passed over
proc output_register {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            return $driver
        }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [$iterm getNet]
            while {[$source getFirstOutput] ne "NULL"
                   && [regexp {^sg13g2_(buf|inv)_} [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
                set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
            }
            if {[llength [$source getBTerms]] == 0} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return "NULL"
        }
        set driver [$next getFirstOutput]
    }
    return "NULL"
}

set outputs {}
foreach port [concat [lmap bit {7 6 5 4 3 2 1 0} {string cat RD_D\[ $bit \]}] RD_V HOLD ABORT RCLK] {
    set bterm [$block_db findBTerm $port]
    set driver [output_register [$bterm getNet]]
    if {$driver eq "NULL"} {
        error "output registers: $port is not driven by a register"
    }
    set box [$bterm getBBox]
    lappend outputs [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$driver getInst]]
}

set outputs [lsort -real -index 0 $outputs]
foreach row {0 1} {
    set y [expr {[microns [$core yMin]] + $row * $row_height}]
    set orient ""
    foreach candidate [$block_db getRows] {
        if {[[$candidate getBBox] yMin] == [dbu $y]} {
            set orient [$candidate getOrient]
            break
        }
    }
    set edge [microns [$core xMin]]
    foreach {first second} $outputs {
        set entry [expr {$row ? $second : $first}]
        if {$entry eq ""} {
            continue
        }
        lassign $entry pin_x inst
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {max($edge, floor(($pin_x - $width / 2) / $site_width) * $site_width)}]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend held $inst
        set edge [expr {$x + $width}]
    }
}
puts "output registers: [llength $outputs] at the readout pins"
