# the tree builder spends skew on timing unless it is bounded
dict set hook_options clock_tree_synthesis {-max_skew 0.3}

# timing repair on the extracted parasitics of the routed layout, which routes again what it changes
proc routed_repair {setup_margin hold_margin bottom top} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
