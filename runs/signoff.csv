name,figure,value
fba_site,bench_buf_phase_end_ns,140735
fba_site,bench_buf_phase_start_ns,57499
fba_site,bench_rclk_min_pulse_ps,6451
fba_site,bench_same_bank_steady_vectors_per_kcycle,500
fba_site,bench_same_bank_vectors_per_kcycle,481
fba_site,bench_site_vectors_per_kcycle,1000
fba_site,cell_area_um2,241700
fba_site,core_area_um2,787742
fba_site,die_area_um2,817868
fba_site,excepted_endpoints,476
fba_site,exceptions,8
fba_site,hold_slack_ns,0.074532
fba_site,max_delays_ns,46.451
fba_site,period_ns,6.451
fba_site,power_mw,7.44292
fba_site,setup_slack_ns,0.15834
fba_site,synth_cells,9653
fba_site,timed_endpoints,5232
fba_site,wire_length_um,894453
fba_site_eco,bench_buf_phase_end_ns,140735
fba_site_eco,bench_buf_phase_start_ns,57499
fba_site_eco,bench_rclk_min_pulse_ps,6451
fba_site_eco,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_site_eco,bench_same_bank_steady_vectors_per_kcycle,500
fba_site_eco,bench_same_bank_vectors_per_kcycle,507
fba_site_eco,bench_site_vectors_per_kcycle,1000
fba_site_eco,cell_area_um2,241722
fba_site_eco,core_area_um2,787742
fba_site_eco,die_area_um2,817868
fba_site_eco,excepted_endpoints,476
fba_site_eco,exceptions,8
fba_site_eco,hold_slack_ns,0.074532
fba_site_eco,max_delays_ns,46.451
fba_site_eco,period_ns,6.451
fba_site_eco,power_mw,7.44368
fba_site_eco,setup_slack_ns,0.15834
fba_site_eco,synth_cells,9524
fba_site_eco,timed_endpoints,5232
fba_site_eco,wire_length_um,894513
fba_top,bench_buf_phase_end_ns,140735
fba_top,bench_buf_phase_start_ns,57499
fba_top,bench_rclk_min_pulse_ps,6451
fba_top,bench_same_bank_steady_vectors_per_kcycle,500
fba_top,bench_same_bank_vectors_per_kcycle,481
fba_top,bench_site_vectors_per_kcycle,1000
fba_top,cell_area_um2,63854.2
fba_top,core_area_um2,3.49877e+06
fba_top,die_area_um2,3.66873e+06
fba_top,excepted_endpoints,1109
fba_top,exceptions,36
fba_top,hold_slack_ns,0.124001
fba_top,max_delays_ns,56.451
fba_top,period_ns,6.451
fba_top,power_mw,34.1542
fba_top,setup_slack_ns,0.757897
fba_top,synth_cells,1801
fba_top,timed_endpoints,3276
fba_top,wire_length_um,444160
fba_top_eco,bench_buf_phase_end_ns,140735
fba_top_eco,bench_buf_phase_start_ns,57499
fba_top_eco,bench_rclk_min_pulse_ps,6451
fba_top_eco,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_top_eco,bench_same_bank_steady_vectors_per_kcycle,500
fba_top_eco,bench_same_bank_vectors_per_kcycle,507
fba_top_eco,bench_site_vectors_per_kcycle,1000
fba_top_eco,cell_area_um2,64255.2
fba_top_eco,core_area_um2,3.49877e+06
fba_top_eco,die_area_um2,3.66873e+06
fba_top_eco,excepted_endpoints,1109
fba_top_eco,exceptions,36
fba_top_eco,hold_slack_ns,0.124018
fba_top_eco,max_delays_ns,56.451
fba_top_eco,period_ns,6.451
fba_top_eco,power_mw,34.1688
fba_top_eco,setup_slack_ns,0.76226
fba_top_eco,synth_cells,1801
fba_top_eco,timed_endpoints,3276
fba_top_eco,wire_length_um,448374
