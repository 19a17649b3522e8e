name,figure,value
fba_site,bench_buf_hold_loop_queue_peak,9
fba_site,bench_buf_phase_end_ns,141815
fba_site,bench_buf_phase_start_ns,57499
fba_site,bench_rclk_min_pulse_ps,6451
fba_site,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_site,bench_same_bank_steady_vectors_per_kcycle,500
fba_site,bench_same_bank_vectors_per_kcycle,506
fba_site,bench_site_vectors_per_kcycle,1000
fba_site,cell_area_um2,227845
fba_site,core_area_um2,783449
fba_site,die_area_um2,813459
fba_site,excepted_endpoints,476
fba_site,exceptions,8
fba_site,hold_slack_ns,0.099742
fba_site,max_delays_ns,46.451
fba_site,period_ns,6.451
fba_site,power_mw,7.1754
fba_site,setup_slack_ns,0.717834
fba_site,synth_cells,7470
fba_site,timed_endpoints,5328
fba_site,wire_length_um,853031
fba_site_170,bench_buf_hold_loop_queue_peak,7
fba_site_170,bench_buf_phase_end_ns,141955
fba_site_170,bench_buf_phase_start_ns,57099
fba_site_170,bench_rclk_min_pulse_ps,5882
fba_site_170,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_site_170,bench_same_bank_steady_vectors_per_kcycle,500
fba_site_170,bench_same_bank_vectors_per_kcycle,503
fba_site_170,bench_site_vectors_per_kcycle,1000
fba_site_170,cell_area_um2,227845
fba_site_170,core_area_um2,783449
fba_site_170,die_area_um2,813459
fba_site_170,excepted_endpoints,476
fba_site_170,exceptions,8
fba_site_170,hold_slack_ns,0.099742
fba_site_170,max_delays_ns,45.882
fba_site_170,period_ns,5.882
fba_site_170,power_mw,7.8499
fba_site_170,setup_slack_ns,0.165835
fba_site_170,synth_cells,7470
fba_site_170,timed_endpoints,5328
fba_site_170,wire_length_um,853031
fba_top,bench_buf_hold_loop_queue_peak,9
fba_top,bench_buf_phase_end_ns,141815
fba_top,bench_buf_phase_start_ns,57499
fba_top,bench_rclk_min_pulse_ps,6451
fba_top,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_top,bench_same_bank_steady_vectors_per_kcycle,500
fba_top,bench_same_bank_vectors_per_kcycle,506
fba_top,bench_site_vectors_per_kcycle,1000
fba_top,cell_area_um2,62669.4
fba_top,core_area_um2,3.48045e+06
fba_top,die_area_um2,3.65011e+06
fba_top,excepted_endpoints,1053
fba_top,exceptions,37
fba_top,hold_slack_ns,0.117785
fba_top,max_delays_ns,81.257
fba_top,period_ns,6.451
fba_top,power_mw,33.1351
fba_top,setup_slack_ns,0.818801
fba_top,synth_cells,1816
fba_top,timed_endpoints,3223
fba_top,wire_length_um,427716
fba_top_170,bench_buf_hold_loop_queue_peak,7
fba_top_170,bench_buf_phase_end_ns,141955
fba_top_170,bench_buf_phase_start_ns,57099
fba_top_170,bench_rclk_min_pulse_ps,5882
fba_top_170,bench_same_bank_full_offer_vectors_per_kcycle,500
fba_top_170,bench_same_bank_steady_vectors_per_kcycle,500
fba_top_170,bench_same_bank_vectors_per_kcycle,503
fba_top_170,bench_site_vectors_per_kcycle,1000
fba_top_170,cell_area_um2,62669.4
fba_top_170,core_area_um2,3.48045e+06
fba_top_170,die_area_um2,3.65011e+06
fba_top_170,excepted_endpoints,1053
fba_top_170,exceptions,37
fba_top_170,hold_slack_ns,0.117785
fba_top_170,max_delays_ns,80.176
fba_top_170,period_ns,5.882
fba_top_170,power_mw,36.1006
fba_top_170,setup_slack_ns,0.249802
fba_top_170,synth_cells,1816
fba_top_170,timed_endpoints,3223
fba_top_170,wire_length_um,427716
