set block_db [ord::get_db_block]

# clock nets from a net down to the registers, through the clock cells alone
proc clock_cone {start stop} {
    set found {}
    set queue [list $start]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {$name in $found || $name in $stop} {
            continue
        }
        lappend found $name
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            if {[$master isBlock] || [string match sg13g2_*df* $cell] || [string match sg13g2_dl* $cell]} {
                continue
            }
            if {![regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp)_} $cell]} {
                error "clock: $cell [$inst getName] on clock net $name"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# the pad registers' nets, apart from the core and from the clocks balanced with it
set late_nets [clock_cone [[[$block_db findInst $core_clock_cell] findITerm X] getNet] {}]
foreach port $late_clock_ports {
    lappend late_nets {*}[clock_cone [[$block_db findBTerm $port] getNet] $late_nets]
}
set early_nets {}
foreach port $early_clock_ports {
    lappend early_nets {*}[clock_cone [[$block_db findBTerm $port] getNet] [concat $late_nets $early_nets]]
}

# of these, the nets that a clock gate drives straight into registers
set gated_nets {}
foreach name $early_nets {
    set net [$block_db findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_s?lgcp_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_s?d[fl]} [[[$iterm getInst] getMaster] getName]]} {
            set registers 0
        }
    }
    if {$registers} {
        lappend gated_nets $name
    }
}

# CORE_CLK runs from the mux beside FCLK to the four site pins and the band's registers, balanced against the sites' own insertion
# the kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 300 \
    {*}[tool_options clock_tree_synthesis]

# the pad registers stay near the FCLK root, as the FAIL inputs' 1.0 ns of hold allows no more insertion there
# their trees are built again without waiting for the core tree behind the mux, which the DIR retiming register on the falling edge covers
puts "clock: [llength $early_nets] nets of the pad registers' trees built again"
clock_tree_synthesis -clk_nets $early_nets -no_insertion_delay -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    {*}[tool_options clock_tree_synthesis]

# behind each FIFO entry gate the entry's 17 registers lie along the FIFO's bits, up to 200 um apart, and a tree of
# 60 um clusters under a sg13g2_buf_16 gave each entry six leaves of two or three registers. These nets are built
# once more with leaves of up to 8 over 200 um and a root of the leaves' size. The chains keep each gate's registers
# together, so the skew between entry branches costs no scan hold cells.
puts "clock: [llength $gated_nets] nets behind clock gates built again"
clock_tree_synthesis -clk_nets $gated_nets -no_insertion_delay -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
    {*}[tool_options clock_tree_synthesis]

# the four site clock pins arrive together, since the sites' own insertion is the same; the tree builder can hang one
# site's leaf a buffer level above the others' (0.21 ns early on the first layout of release 2.1), so an early site
# gets buffers in front of its leaf until it is within a tenth of a buffer of the latest
detailed_placement
read_constraints 1 0
estimate_parasitics -placement

proc site_pin_arrival {site} {
    return [get_property [get_pins $site/core_clk] arrival_max_rise]
}

set sites [lsort [lmap inst [$block_db getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set latest [tcl::mathfunc::max {*}[lmap site $sites {site_pin_arrival $site}]]
foreach site $sites {
    set added 0
    while {$latest - [site_pin_arrival $site] > 0.04 && $added < 3} {
        set leaf_input [[[[$block_db findInst $site] findITerm core_clk] getNet] getFirstOutput]
        set leaf [$leaf_input getInst]
        set parent [[$leaf findITerm A] getNet]
        set box [$leaf getBBox]
        set name clock_[string map {/ _} $site]_balance_$added
        set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block_db $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$leaf findITerm A] connect $net
        [$buffer findITerm X] connect $net
        detailed_placement
        estimate_parasitics -placement
        incr added
    }
    puts [format "clock: %s core_clk at %.3f ns against the latest site's %.3f ns, %d buffers added" $site \
        [site_pin_arrival $site] $latest $added]
}
