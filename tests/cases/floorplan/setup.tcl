set utilization 0.62
set keep_out 40.0
set signal_layers Metal2-Metal5
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
