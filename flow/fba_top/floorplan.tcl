source flow/lib/chip.tcl
source flow/fba_top/pin_order.tcl
set block_db [ord::get_db_block]

# the top's own area with scan flops in
set cell_area 0.0
set sites {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sites [list [$inst getName] $inst]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set sites [lmap entry [lsort -index 0 -dictionary $sites] {lindex $entry 1}]
if {[llength $sites] != $site_count} {
    error "floorplan: [llength $sites] sites, $site_count expected"
}
set site_master [[lindex $sites 0] getMaster]
set site_die_width [microns [$site_master getWidth]]
set site_die_height [microns [$site_master getHeight]]

# the sites in a row over the band, which holds the top's cells at its utilization
set margin_x [snap $top_margin $site_width]
set margin_y [snap $top_margin $row_height]
set die_width [snap [expr {2 * $margin_x + $site_count * $site_die_width + ($site_count - 1) * $site_channel}] $site_width]
set band_width [expr {$die_width - 2 * $margin_x}]
set band [snap [expr {max($top_band, $cell_area * $placement_growth * (1.0 + $reserve) / $utilization / $band_width)}] $row_height]
set die_height [snap [expr {2 * $margin_y + $band + $site_die_height}] $row_height]
puts [format "floorplan: cells %.0f um2, band %.2f um, die %.2f x %.2f um, %.3f mm2, aspect %.3f" \
    $cell_area $band $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/make_tracks.tcl

# sites west to east, channels kept for repeaters
set core [$block_db getCoreArea]
set x [microns [$core xMin]]
set y [expr {[microns [$core yMin]] + $band}]
set index 0
foreach inst $sites {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $site_die_width}]
    if {[incr index] < $site_count} {
        set channel [odb::dbBlockage_create $block_db [dbu $x] [dbu $y] [dbu [expr {$x + $site_channel}]] [$core yMax]]
        $channel setSoft
    }
    set x [expr {$x + $site_channel}]
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# pins in the board's order: FCLK at the middle of the south edge, APB over the middle channel, the rest along the band
set middle [expr {$die_width / 2.0}]
set placed {}
set start [expr {$middle - [lsearch -exact $pins_south FCLK] * $pin_pitch_south}]
foreach name $pins_south {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {$start + [lsearch -exact $pins_south $name] * $pin_pitch_south}] 0] -force_to_die_boundary
    lappend placed $name
}
set start [expr {$middle - ([llength $pins_north] - 1) * $pin_pitch_north / 2.0}]
foreach name $pins_north {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {$start + [lsearch -exact $pins_north $name] * $pin_pitch_north}] $die_height] -force_to_die_boundary
    lappend placed $name
}
set pitch [expr {$band / ([llength $pins_west] + 1)}]
foreach name $pins_west {
    place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {$margin_y + ([lsearch -exact $pins_west $name] + 1) * $pitch}]] -force_to_die_boundary
    lappend placed $name
}
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] is not in the pin order"
    }
}
