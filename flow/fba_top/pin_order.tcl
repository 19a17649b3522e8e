# board pinout of the previous revision: south and north west to east, west south to north
set pins_south {}
for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend pins_south FAIL_D\[$bit\]
}
lappend pins_south FAIL_V FCLK
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend pins_south RD_D\[$bit\]
}
lappend pins_south RD_V HOLD ABORT RCLK

set pins_north {PCLK PRESETn PSEL PENABLE PWRITE}
foreach bus {PADDR PWDATA PRDATA} {
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        lappend pins_north $bus\[$bit\]
    }
}
lappend pins_north PREADY PSLVERR

set pins_west {CLK_REF SCAN_CLK RST_N TEST_MODE SCAN_EN}
foreach bus {SCAN_IN SCAN_OUT} {
    for {set bit 9} {$bit >= 0} {incr bit -1} {
        lappend pins_west $bus\[$bit\]
    }
}
