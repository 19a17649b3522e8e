source flow/lib/chip.tcl
set block_db [ord::get_db_block]

# area with scan flops in
set cell_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend memories $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area * $placement_growth * (1.0 + $reserve) + $macro_area) / $utilization}]

# memory column, south to north: the row counts, then the banks in name order
set count_rams [lsearch -all -inline -regexp [lmap inst $memories {list [[$inst getMaster] getName] [$inst getName] $inst}] {^RM_IHPSG13_2P}]
set bank_rams [lsearch -all -inline -regexp [lmap inst $memories {list [[$inst getMaster] getName] [$inst getName] $inst}] {^RM_IHPSG13_1P}]
set column [lmap entry [concat $count_rams [lsort -index 1 -dictionary $bank_rams]] {lindex $entry 2}]
set column_height 0.0
set column_width 0.0
foreach inst $column {
    set master [$inst getMaster]
    set column_height [expr {$column_height + [microns [$master getHeight]] + $keep_out + $min_channel}]
    set column_width [expr {max($column_width, [microns [$master getWidth]])}]
}

# the core width solves n w^2 + (p - a q) w - a A = 0, so that the row of sites over the top's band meets the die aspect
# a core that would pass the outline goal is made smaller, and its utilization rises within the tolerance
set width_terms [expr {2 * $top_margin + 2 * $site_count * $core_margin + ($site_count - 1) * $site_channel}]
set height_terms [expr {2 * $top_margin + $top_band + 2 * $core_margin}]
set linear [expr {$width_terms - $die_aspect * $height_terms}]
while 1 {
    set core_width [expr {(-$linear + sqrt($linear * $linear + 4 * $site_count * $die_aspect * $core_area)) / (2 * $site_count)}]
    set core_height [expr {$core_area / $core_width}]
    if {$core_height < $column_height} {
        set core_height $column_height
        set core_width [expr {$core_area / $core_height}]
    }
    if {($core_width + 2 * $core_margin + 7 * $site_width) * ($core_height + 2 * $core_margin + $row_height) <= $die_area_max} {
        break
    }
    set core_area [expr {$core_area * 0.998}]
}
set core_width [snap [expr {max($core_width, $column_width + $min_channel)}] [expr {7 * $site_width}]]
set core_height [snap $core_height $row_height]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]

# a held outline takes the place of the derived one, and the utilization figure becomes a ceiling on the cells
if {[llength $die_outline]} {
    lassign $die_outline die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# memories along the east edge, pins facing south onto a logic channel and its keep-out
set spare [expr {$core_height - $column_height + [llength $column] * $min_channel}]
set channel [expr {floor($spare / [llength $column] / $row_height) * $row_height}]
set core [$block_db getCoreArea]
set y [microns [$core yMin]]
foreach inst $column {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x [expr {floor(([microns [$core xMax]] - $width) / 0.42) * 0.42}]
    set y [expr {$y + $channel + $keep_out}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    odb::dbBlockage_create $block_db [dbu $x] [dbu [expr {$y - $keep_out}]] [dbu [expr {$x + $width}]] [dbu $y]
    set y [expr {$y + $height}]
}
# rows stop 6 um short of the SRAMs, whose own NWell at the edge is a different net (NW.b1 failed at 2 um)
cut_rows -halo_width_x 6.0 -halo_width_y 2.0

# every port on the south edge, facing the top's band
place_pins -hor_layers Metal3 -ver_layers Metal2 -exclude left:* -exclude right:* -exclude top:*
