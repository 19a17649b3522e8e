source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 6_scan_stitch

detailed_placement
check_placement -verbose

report_stage 7_detail_place
save_stage 7_detail_place 1
