source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 4_scan_swap

# cells that the block places ahead of the rest, held while the rest is placed around them
set held {}
if {[file exists flow/$block/global_place.tcl]} {
    source flow/$block/global_place.tcl
}
global_placement -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}

save_stage 5_global_place
