name,figure,value
mlse_lane,bench_cycles,3988
mlse_lane,cell_area_um2,12850.4
mlse_lane,core_area_um2,22714.7
mlse_lane,die_area_um2,23535.6
mlse_lane,excepted_endpoints,0
mlse_lane,exceptions,3
mlse_lane,hold_slack_ns,0.009354
mlse_lane,period_ns,0.9645
mlse_lane,power_mw,31.7008
mlse_lane,setup_slack_ns,0.049386
mlse_lane,synth_cells,66603
mlse_lane,timed_endpoints,69550
mlse_lane,wire_length_um,607036
mlse_top,bench_clean_decision_errors,0
mlse_top,bench_clean_errors_after_first_window,0
mlse_top,bench_cycles,5545
mlse_top,bench_decided_bits_per_cycle,48
mlse_top,bench_decided_bits_per_cycle_25g,24
mlse_top,bench_noisy_decision_errors,2092
mlse_top,cell_area_um2,10953.5
mlse_top,core_area_um2,27367.2
mlse_top,die_area_um2,235853
mlse_top,excepted_endpoints,3310
mlse_top,exceptions,21
mlse_top,hold_slack_ns,0.006659
mlse_top,max_delays_ns,0.9645
mlse_top,period_ns,0.9645
mlse_top,power_mw,281.772
mlse_top,setup_slack_ns,0.02645
mlse_top,synth_cells,48319
mlse_top,timed_endpoints,97014
mlse_top,wire_length_um,925903
