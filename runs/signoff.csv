name,figure,value
afc,bench_register_wait_cycles,11
afc,bench_restart_samples,9
afc,bench_rx_to_tx_cycles,6
afc,bench_sample_period_cycles,32
afc,cell_area_um2,970983
afc,core_area_um2,3.92358e+06
afc,die_area_um2,4.01251e+06
afc,excepted_endpoints,3294
afc,exceptions,17
afc,hold_slack_ns,0.069287
afc,max_delays_ns,8.138
afc,multicycles,3
afc,period_ns,8.138
afc,power_mw,90.8116
afc,setup_slack_ns,0.637997
afc,synth_cells,46539
afc,timed_endpoints,41595
afc,wire_length_um,2.81968e+06
afc_eco,bench_register_wait_cycles,11
afc_eco,bench_restart_samples,9
afc_eco,bench_rx_to_tx_cycles,6
afc_eco,bench_sample_period_cycles,32
afc_eco,cell_area_um2,975550
afc_eco,core_area_um2,3.92358e+06
afc_eco,die_area_um2,4.01251e+06
afc_eco,excepted_endpoints,3318
afc_eco,exceptions,17
afc_eco,hold_slack_ns,0.069287
afc_eco,max_delays_ns,8.138
afc_eco,multicycles,3
afc_eco,period_ns,8.138
afc_eco,power_mw,90.949
afc_eco,setup_slack_ns,0.094907
afc_eco,synth_cells,46775
afc_eco,timed_endpoints,41692
afc_eco,wire_length_um,2.84759e+06
