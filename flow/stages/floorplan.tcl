source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl

read_libraries
read_verilog $out/1_synth.v
link_design $block
read_constraints

source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 2_floorplan
