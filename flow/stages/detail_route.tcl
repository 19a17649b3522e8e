source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 10_global_route 1

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/reports/11_detail_route.drc.rpt {*}[tool_options detailed_route]

# timing on the extracted wires, repaired where the tool offers it, since a net between two channels of the SRAM column
# can be routed far around an SRAM that the global route's estimate crossed
if {[llength [info procs routed_repair]]} {
    routed_repair $routed_setup_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}] $bottom $top
}

save_stage 11_detail_route
