source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 9_clock 1

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/10_global_route.congestion.rpt

# diodes where the global routes break an antenna rule; a hardened block's abstract states none for its pins
repair_antennas -ratio_margin 30
check_antennas -report_file $out/reports/10_global_route.antenna.rpt

estimate_parasitics -global_routing
source flow/$block/eco.tcl

estimate_parasitics -global_routing
report_stage 10_global_route
save_stage 10_global_route
