source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl
open_stage 5_global_place

stitch_scan_chains $scan_chains
global_connect

save_stage 6_scan_stitch
