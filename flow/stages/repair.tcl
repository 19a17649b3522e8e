source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 7_detail_place

# port buffers, then slew, capacitance and fanout, scan_en's tree among them
buffer_ports
estimate_parasitics -placement
# a fifth in hand on slew and a tenth on capacitance, which the extracted wires at sign-off take up
repair_design -slew_margin 20 -cap_margin 10 {*}[tool_options repair_design]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_repair
save_stage 8_repair 1
