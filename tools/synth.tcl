set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set netlist $out/1_synth.v
set reports $out/1_synth
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# wires from the technology, not from the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# registers stay as the source names them, and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# clock gates and clock muxes of the wrappers stay as placed, also where an enable is constant
set clock_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high

write_netlist -flat $netlist
write_register_record -flat $reports.registers.tsv
report_results > $reports.results.rpt
report_cell_usage -flat > $reports.cells.rpt

# a black box has no view to count it by, so the counts come from the usage report then
if {[llength $::env(SYNTH_BLACKBOX)]} {
    file copy -force $reports.cells.rpt $reports.counts
} else {
    write_cell_counts -netlist $netlist -top $top {*}[concat {*}[lmap lib $::env(SYNTH_LIBS) {list -macro_lib $lib}]] $reports.counts
}
report_estimate > $reports.estimate.rpt
report_checks -path_count 10 > $reports.timing.rpt
