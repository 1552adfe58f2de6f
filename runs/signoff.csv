name,figure,value
sailor_rxv,bench_bank_beats_per_kcycle,1000
sailor_rxv,bench_beats_per_kcycle,1000
sailor_rxv,bench_east_beats_per_kcycle,1000
sailor_rxv,bench_east_lag_cycles,147
sailor_rxv,bench_r2t_max_wait,10
sailor_rxv,bench_teardown_cycles,589
sailor_rxv,cell_area_um2,29393.4
sailor_rxv,core_area_um2,102967
sailor_rxv,die_area_um2,104396
sailor_rxv,excepted_endpoints,392
sailor_rxv,exceptions,14
sailor_rxv,hold_slack_ns,0.014509
sailor_rxv,max_delays_ns,7.4
sailor_rxv,period_ns,1
sailor_rxv,power_mw,183.46
sailor_rxv,setup_slack_ns,0.008783
sailor_rxv,synth_cells,147215
sailor_rxv,timed_endpoints,157768
sailor_rxv,wire_length_um,2.18237e+06
