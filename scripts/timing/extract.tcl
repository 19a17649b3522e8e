set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def_file $::env(EXTRACT_DEF)
set corner $::env(EXTRACT_CORNER)
set spef_file $::env(EXTRACT_SPEF)

# capacitance by corner
# sign-off writes its slow SPEF with 1.12 times and its fast SPEF with 0.88 times the extracted capacitance, so an own extraction that stands in for it is scaled alike
set scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
if {![dict exists $scales $corner]} {
    error "no capacitance scale for corner $corner"
}
set scale [dict get $scales $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(EXTRACT_MACRO_LEFS) {
    read_lef $lef
}
read_def $def_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $spef_file
