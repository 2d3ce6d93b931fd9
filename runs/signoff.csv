name,figure,value
xpic_tx,adapt_pass_tail_cycles,15
xpic_tx,bench_adapt_pass_cycles,1039
xpic_tx,bench_latency_cycles,10
xpic_tx,bench_samples_per_kcycle,1000
xpic_tx,bench_taps,1
xpic_tx,cell_area_um2,496132
xpic_tx,core_area_um2,2.88363e+06
xpic_tx,die_area_um2,2.9753e+06
xpic_tx,excepted_endpoints,328
xpic_tx,exceptions,10
xpic_tx,hold_slack_ns,0.048214
xpic_tx,max_delays_ns,10
xpic_tx,period_ns,12.5
xpic_tx,power_mw,96.9451
xpic_tx,setup_slack_ns,-2.41957
xpic_tx,synth_cells,44182
xpic_tx,timed_endpoints,24372
xpic_tx,wire_length_um,2.5966e+06
xpic_tx_eco,adapt_pass_tail_cycles,15
xpic_tx_eco,bench_adapt_pass_cycles,1039
xpic_tx_eco,bench_latency_cycles,10
xpic_tx_eco,bench_samples_per_kcycle,1000
xpic_tx_eco,bench_taps,1
xpic_tx_eco,cell_area_um2,497541
xpic_tx_eco,core_area_um2,2.88363e+06
xpic_tx_eco,die_area_um2,2.9753e+06
xpic_tx_eco,excepted_endpoints,328
xpic_tx_eco,exceptions,10
xpic_tx_eco,hold_slack_ns,0.049279
xpic_tx_eco,max_delays_ns,10
xpic_tx_eco,period_ns,12.5
xpic_tx_eco,power_mw,97.0666
xpic_tx_eco,setup_slack_ns,-2.42009
xpic_tx_eco,synth_cells,44454
xpic_tx_eco,timed_endpoints,24372
xpic_tx_eco,wire_length_um,2.6055e+06
