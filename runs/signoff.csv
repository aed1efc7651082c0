name,figure,value
mlse_lane,bench_cycles,3988
mlse_lane,cell_area_um2,13670.2
mlse_lane,core_area_um2,23968.6
mlse_lane,die_area_um2,24811.4
mlse_lane,excepted_endpoints,0
mlse_lane,exceptions,3
mlse_lane,hold_slack_ns,0.009387
mlse_lane,period_ns,0.9645
mlse_lane,power_mw,32.2474
mlse_lane,setup_slack_ns,0.040043
mlse_lane,synth_cells,71670
mlse_lane,timed_endpoints,73714
mlse_lane,wire_length_um,632576
mlse_top,bench_clean_decision_errors,0
mlse_top,bench_clean_errors_after_first_window,0
mlse_top,bench_cycles,5545
mlse_top,bench_decided_bits_per_cycle,48
mlse_top,bench_decided_bits_per_cycle_25g,24
mlse_top,bench_noisy_decision_errors,2092
mlse_top,cell_area_um2,12570.4
mlse_top,core_area_um2,32643.3
mlse_top,die_area_um2,251932
mlse_top,excepted_endpoints,3308
mlse_top,exceptions,21
mlse_top,hold_slack_ns,0.007001
mlse_top,max_delays_ns,0.9645
mlse_top,period_ns,0.9645
mlse_top,power_mw,288.271
mlse_top,setup_slack_ns,0.073536
mlse_top,synth_cells,57114
mlse_top,timed_endpoints,113235
mlse_top,wire_length_um,980301
