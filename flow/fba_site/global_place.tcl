# capture registers of the SRAM read data, in two rows below each SRAM's keep-out in the order of its data pins
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_bottom [microns [$core yMin]]
set row_site [[lindex [$block_db getRows] 0] getSite]
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

foreach sram [insts_of_masters {RM_IHPSG13_*}] {
    set captures {}
    foreach iterm [$sram getITerms] {
        if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $sram} {
                continue
            }
            if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
                error "capture: [$inst getName] ([[$inst getMaster] getName]) on the read data of [$sram getName]"
            }
            lappend captures [list $pin_x $inst]
        }
    }
    if {![llength $captures]} {
        error "capture: no register on the read data of [$sram getName]"
    }

    # the two rows just below the keep-out, alternate registers in each
    set box [$sram getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set top_row [expr {int(floor(([microns [$box yMin]] - $keep_out - $core_bottom) / $row_height)) - 1}]
    set captures [lsort -real -index 0 $captures]
    foreach row {0 1} {
        set y [expr {$core_bottom + ($top_row - $row) * $row_height}]
        set orient ""
        foreach candidate [$block_db getRows] {
            if {[[$candidate getBBox] yMin] == [dbu $y]} {
                set orient [$candidate getOrient]
                break
            }
        }
        if {$orient eq ""} {
            error "capture: no row at y = $y um below [$sram getName]"
        }

        set placed {}
        set edge $left
        foreach entry [lmap {first second} $captures {expr {$row ? $second : $first}}] {
            if {$entry eq ""} {
                continue
            }
            lassign $entry pin_x inst
            set width [microns [[$inst getMaster] getWidth]]
            set x [expr {max($edge, floor(($pin_x - $width / 2) / $site_width) * $site_width)}]
            lappend placed [list $inst $x $width]
            set edge [expr {$x + $width}]
        }

        # a row that runs past the SRAM is pushed back from its east end
        set edge $right
        foreach entry [lreverse $placed] {
            lassign $entry inst x width
            set x [expr {min($x, floor(($edge - $width) / $site_width) * $site_width)}]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            lappend held $inst
            set edge $x
        }
    }
    puts [format "capture: %d registers of %s below its keep-out" [llength $captures] [$sram getName]]
}
