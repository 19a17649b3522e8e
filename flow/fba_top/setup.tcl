# timing modes, the main one first
set modes {buf constraints/fba_top/buf.sdc dir constraints/fba_top/dir.sdc shift constraints/fba_top/shift.sdc}

set macros [list [dict create name fba_site lef $out/../fba_site/fba_site.lef \
    slow $out/../fba_site/fba_site_slow.lib typ $out/../fba_site/fba_site_typ.lib fast $out/../fba_site/fba_site_fast.lib]]

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlh* sg13g2_dll*}

# floorplan
set utilization 0.68
set reserve 0.03
# the routed cells over the synthesized ones, scan flops in: the clock tree, hold cells and repair buffers
set placement_growth 1.23
set pin_pitch_south 30.0
set pin_pitch_north 10.08

# scan
set scan_chains {{SCAN_IN[8] SCAN_OUT[8]} {SCAN_IN[9] SCAN_OUT[9]}}
# the cell whose output clocks the core; chains start and end on its domain (empty: the largest domain)
set scan_core_clock u_clock_mux.u_test_core.u_cell
set scan_enable SCAN_EN
# the FIFO entries each have a clock gate, and a chain that hops between their branches needs a hold cell at each
# hop, so each gate's registers stay together in a chain
set scan_group_gated 1

# clock trees
set core_clock_cell u_clock_mux.u_test_core.u_cell
# board clocks whose registers are balanced with the core, and those whose pad registers stay early
set late_clock_ports {CLK_REF PCLK}
set early_clock_ports {FCLK SCAN_CLK}

# placement
set place_density 0.72

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# wire estimates
# the extracted top reads 0.207 fF/um on Metal5 against the platform's 0.086, as the sites' buses run side by side along the band, so repair takes the extracted figure
set layer_rc {Metal5 {6.84051E-04 2.07E-04}}

# repair
# with Metal5 at its extracted figure, the placed and clocked estimates read the worst paths no better than the
# sign-off does (+0.47 against +0.65 ns in run R34), and 0.8 ns left that +0.65 ns unused at the end
set setup_margin 0.5
# the global routes read the FIFO read path 0.4 to 1.1 ns worse than the extraction, so their repair takes only paths
# more than 0.3 ns short, and the routed repair's margin on extracted wires covers the rest
set global_route_setup_margin -0.3
# the routed repair mends hold on the extracted wires with its own margin, so placement and the tree pad only what
# misses; at 0.10 ns the band's hold cells varied from 90 to 150 between layouts (R30)
set hold_margin 0.0
set routed_hold_margin 0.05
# on the routed layout's extracted wires at the rules' nominal corner; the sign-off's slow corner takes wire
# capacitance 12% higher, and nets routed round an SRAM lost 0.09 ns to it (R30)
set routed_setup_margin 0.25
