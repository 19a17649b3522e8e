# timing repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/10_global_route.eco.rpt
