# the site pins take no antenna diodes, since their nets pass the strict antenna check (make antenna-top) without them

# timing repair on global routes
global_route -start_incremental
detailed_placement
repair_timing -setup -setup_margin $global_route_setup_margin {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/10_global_route.eco.rpt

# a second hold round on the routes that the first one left, because setup repair moves the pad registers' paths
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
global_route -end_incremental
