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
sailor_rxv,cell_area_um2,29694.3
sailor_rxv,core_area_um2,102967
sailor_rxv,die_area_um2,104396
sailor_rxv,excepted_endpoints,392
sailor_rxv,exceptions,14
sailor_rxv,hold_slack_ns,0.014567
sailor_rxv,max_delays_ns,7.4
sailor_rxv,period_ns,1
sailor_rxv,power_mw,194.794
sailor_rxv,setup_slack_ns,0.046531
sailor_rxv,synth_cells,150072
sailor_rxv,timed_endpoints,155998
sailor_rxv,wire_length_um,2.33019e+06
