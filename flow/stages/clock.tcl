source flow/lib/common.tcl
source flow/$block/setup.tcl
open_stage 8_repair

source flow/$block/clock.tcl
detailed_placement

read_constraints 1
estimate_parasitics -placement
# the tree builder copies clock gates out to their registers, which leaves long enable nets behind
repair_design -slew_margin 20 -cap_margin 10 {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/reports/9_clock.skew.rpt
report_stage 9_clock
save_stage 9_clock 1
