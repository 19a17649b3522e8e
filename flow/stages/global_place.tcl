source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 4_scan_swap

global_placement -density $place_density

save_stage 5_global_place
