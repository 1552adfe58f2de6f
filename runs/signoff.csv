name,figure,value
sailor_rxv,bench_bank_beats_per_kcycle,1000
sailor_rxv,bench_beats_per_kcycle,1000
sailor_rxv,bench_capsule_beats_per_kcycle,1000
sailor_rxv,bench_east_beats_per_kcycle,901
sailor_rxv,bench_east_lag_cycles,149
sailor_rxv,bench_lane3_beats_per_kcycle,1000
sailor_rxv,bench_lane_beats_per_kcycle,1000
sailor_rxv,bench_r2t_max_wait,23
sailor_rxv,bench_r2t_sweep_wait,1
sailor_rxv,bench_switch_beats_per_kcycle,1000
sailor_rxv,bench_teardown_cycles,566
sailor_rxv,cell_area_um2,29400.8
sailor_rxv,core_area_um2,102967
sailor_rxv,die_area_um2,104396
sailor_rxv,excepted_endpoints,392
sailor_rxv,exceptions,14
sailor_rxv,hold_slack_ns,0.012623
sailor_rxv,max_delays_ns,7.4
sailor_rxv,period_ns,1
sailor_rxv,power_mw,192.532
sailor_rxv,setup_slack_ns,0.027307
sailor_rxv,synth_cells,149236
sailor_rxv,timed_endpoints,155046
sailor_rxv,wire_length_um,2.30924e+06
