source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 11_detail_route 1

# fill cells alone, because the decap cells break the Metal1 rules
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 12_finish 1
write_verilog $out/12_finish.v
