source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 2_floorplan

source flow/$block/power_grid.tcl

save_stage 3_power_grid
