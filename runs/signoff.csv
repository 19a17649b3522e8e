name,figure,value
fba_site,bench_buf_hold_loop_queue_peak,9
fba_site,bench_buf_phase_end_ns,140735
fba_site,bench_buf_phase_start_ns,57499
fba_site,bench_rclk_min_pulse_ps,6451
fba_site,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_site,bench_same_bank_steady_vectors_per_kcycle,500
fba_site,bench_same_bank_vectors_per_kcycle,507
fba_site,bench_site_vectors_per_kcycle,1000
fba_site,cell_area_um2,237822
fba_site,core_area_um2,785595
fba_site,die_area_um2,815664
fba_site,excepted_endpoints,476
fba_site,exceptions,8
fba_site,hold_slack_ns,0.068995
fba_site,max_delays_ns,46.451
fba_site,period_ns,6.451
fba_site,power_mw,7.29713
fba_site,setup_slack_ns,0.291709
fba_site,synth_cells,9435
fba_site,timed_endpoints,5232
fba_site,wire_length_um,830820
fba_top,bench_buf_hold_loop_queue_peak,9
fba_top,bench_buf_phase_end_ns,140735
fba_top,bench_buf_phase_start_ns,57499
fba_top,bench_rclk_min_pulse_ps,6451
fba_top,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_top,bench_same_bank_steady_vectors_per_kcycle,500
fba_top,bench_same_bank_vectors_per_kcycle,507
fba_top,bench_site_vectors_per_kcycle,1000
fba_top,cell_area_um2,63797.9
fba_top,core_area_um2,3.48961e+06
fba_top,die_area_um2,3.65942e+06
fba_top,excepted_endpoints,1109
fba_top,exceptions,36
fba_top,hold_slack_ns,0.118369
fba_top,max_delays_ns,56.451
fba_top,period_ns,6.451
fba_top,power_mw,33.4852
fba_top,setup_slack_ns,0.696788
fba_top,synth_cells,1789
fba_top,timed_endpoints,3276
fba_top,wire_length_um,419258
