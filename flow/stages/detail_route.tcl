source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 10_global_route 1

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/reports/11_detail_route.drc.rpt {*}[tool_options detailed_route]

save_stage 11_detail_route
