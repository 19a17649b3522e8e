# CORE_CLK runs from the mux beside FCLK to the four site pins and the band's registers, balanced against the sites' own insertion
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    {*}[tool_options clock_tree_synthesis]
