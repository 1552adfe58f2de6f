name,figure,value
sailor_rxv,bench_beats_per_kcycle,1000
sailor_rxv,bench_east_beats_per_kcycle,1000
sailor_rxv,bench_east_lag_cycles,147
sailor_rxv,bench_r2t_max_wait,9
sailor_rxv,bench_r2t_sweep_wait,1
sailor_rxv,bench_teardown_cycles,595
sailor_rxv,cell_area_um2,29101.2
sailor_rxv,core_area_um2,102967
sailor_rxv,die_area_um2,104396
sailor_rxv,excepted_endpoints,392
sailor_rxv,exceptions,14
sailor_rxv,hold_slack_ns,0.010641
sailor_rxv,max_delays_ns,7.4
sailor_rxv,period_ns,1
sailor_rxv,power_mw,186.1
sailor_rxv,setup_slack_ns,0.063249
sailor_rxv,synth_cells,144405
sailor_rxv,timed_endpoints,157890
sailor_rxv,wire_length_um,2.12652e+06
