# timing modes, the main one first
set modes {func constraints/fba_site/func.sdc shift constraints/fba_site/shift.sdc}

set macros {}
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend macros [dict create name $name lef $kit/sg13g2_sram/lef/$name.lef \
        slow [sram_lib $name slow] typ [sram_lib $name typ] fast [sram_lib $name fast]]
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlh* sg13g2_dll*}

# floorplan
set utilization 0.62
set reserve 0.03
# the first placement's repair grew the synthesized cells, scan flops in, by this factor
set placement_growth 1.10
# the specification's outline goal for the die, in um2
set die_area_max 818000
# release 2.0's outline is held, as the top's row of sites and its band are built on it
set die_outline {583.20 1394.82}
set keep_out 40.0
set core_margin 7.56
set min_channel 15.12

# scan
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
# the cell whose output clocks the core; chains start and end on its domain (empty: the largest domain)
set scan_core_clock ""
set scan_enable scan_en

# placement
set place_density 0.70

# clock
# the SRAM clock pins lead the mean of their capture registers by this much, and by no less or more than the window
set sram_clock_offset 0.25
set sram_clock_window {0.22 0.28}
# the routed offsets came out up to 0.012 ns under the placement estimate that chose the branch (R28)
set sram_clock_margin 0.015
# the capture registers are aimed this much after the tree's mean, where a gated branch's five stages from the tap
# can reach; behind the gates they came 0.12 to 0.34 ns late, and one branch at the mean left the skew at 0.660 ns (R30)
set sram_capture_lag 0.2

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# repair
# extracted parasitics at sign-off ran 0.3 ns worse than the routed estimate on the counter-to-stream path
set setup_margin 0.35
set hold_margin 0.10
# on the routed layout's extracted wires at the rules' nominal corner; the sign-off's slow corner takes wire
# capacitance 12% higher, and nets routed round an SRAM lost 0.09 ns to it (R30)
set routed_setup_margin 0.25
