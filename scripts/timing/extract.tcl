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

# fill boxes as wires of the ground net
# the fill floats, so grounding it gives each wire the larger of the two capacitances
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL) ne ""} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        error "no net VSS in $def_file"
    }
    set fill_wire [odb::dbSWire_create $ground ROUTED]
    set boxes [open $::env(EXTRACT_FILL)]
    set count 0
    while {[gets $boxes line] >= 0} {
        lassign $line layer_name x0 y0 x1 y1
        if {[llength $line] != 5 || ![string is digit -strict $x0$y0$x1$y1] || $x0 >= $x1 || $y0 >= $y1} {
            error "cannot read fill box '$line' in $::env(EXTRACT_FILL)"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "no layer $layer_name for fill box '$line'"
        }
        odb::dbSBox_create $fill_wire $layer $x0 $y0 $x1 $y1 FILLWIRE
        incr count
    }
    close $boxes
    if {$count == 0} {
        error "no fill boxes in $::env(EXTRACT_FILL)"
    }
    puts "extract: $count fill boxes on VSS"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $spef_file
