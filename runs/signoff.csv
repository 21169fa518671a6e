name,figure,value
afc,bench_register_wait_cycles,11
afc,bench_restart_samples,9
afc,bench_rx_to_tx_cycles,6
afc,bench_sample_period_cycles,32
afc,cell_area_um2,757225
afc,core_area_um2,3.5665e+06
afc,die_area_um2,3.6513e+06
afc,excepted_endpoints,2956
afc,exceptions,17
afc,hold_slack_ns,0.076439
afc,max_delays_ns,8.138
afc,multicycles,3
afc,period_ns,8.138
afc,power_mw,103.875
afc,setup_slack_ns,1.42742
afc,synth_cells,40328
afc,timed_endpoints,30368
afc,wire_length_um,2.28658e+06
