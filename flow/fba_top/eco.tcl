# antenna diodes beside every signal pin of the sites, whose abstract gives the top no gate or diffusion area to judge their nets by
set block_db [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set cell [odb::dbInst_create $block_db $diode [$inst getName]_antenna_[incr diodes]]
        $cell setLocation [$box xMin] [expr {[$box yMin] - [dbu 8.0]}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
    }
}
puts "eco: $diodes antenna diodes at the sites' pins"
global_connect

# timing repair on global routes
global_route -start_incremental
detailed_placement
repair_timing -setup -setup_margin $setup_margin {*}[tool_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/10_global_route.eco.rpt

# a second hold round on the routes that the first one left, because setup repair moves the pad registers' paths
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing]
detailed_placement
global_route -end_incremental
