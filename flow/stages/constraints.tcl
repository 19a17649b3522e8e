source flow/lib/common.tcl
source flow/$block/setup.tcl

# one mode a session, with the routed layout and its slow parasitics, so that the port budgets that
# follow the clock tree are written as numbers and the file reads without the sign-off helpers
set mode $::env(CONSTRAINT_MODE)
set corners {slow}
read_libraries
read_db $out/12_finish.odb
dict for {name file} $modes {
    if {$name ne $mode} {
        dict unset modes $name
    }
}
if {![dict size $modes]} {
    error "constraints: no mode $mode in flow/$block/setup.tcl"
}
read_spef $::env(CONSTRAINT_SPEF)
read_constraints 1

write_sdc -no_timestamp -digits 4 $::env(CONSTRAINT_SDC)
