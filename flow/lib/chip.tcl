# chip outline shared by both floorplans
set die_aspect [expr {5.0 / 3.0}]
set site_count 4
set site_channel 30.0
set top_margin 20.16
# the top's cells at its first placement fill about 84,000 um2 of band rows at 68%
set top_band 37.8
set row_height 3.78
set site_width 0.48

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
