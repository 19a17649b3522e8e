source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl
open_stage 3_power_grid

swap_scan_flops $scan_enable
global_connect

save_stage 4_scan_swap
