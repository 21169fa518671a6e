name,figure,value
afc,bench_register_wait_cycles,11
afc,bench_restart_samples,9
afc,bench_rx_to_tx_cycles,6
afc,bench_sample_period_cycles,32
afc,cell_area_um2,982675
afc,core_area_um2,3.97624e+06
afc,die_area_um2,4.06574e+06
afc,excepted_endpoints,3356
afc,exceptions,17
afc,hold_slack_ns,0.074556
afc,max_delays_ns,8.138
afc,multicycles,3
afc,period_ns,8.138
afc,power_mw,90.0396
afc,setup_slack_ns,1.06127
afc,synth_cells,46806
afc,timed_endpoints,42313
afc,wire_length_um,2.91129e+06
afc_rev,bench_register_wait_cycles,11
afc_rev,bench_restart_samples,9
afc_rev,bench_rx_to_tx_cycles,6
afc_rev,bench_sample_period_cycles,32
afc_rev,cell_area_um2,976013
afc_rev,core_area_um2,3.96291e+06
afc_rev,die_area_um2,4.05229e+06
afc_rev,excepted_endpoints,3318
afc_rev,exceptions,17
afc_rev,hold_slack_ns,0.087144
afc_rev,max_delays_ns,8.138
afc_rev,multicycles,3
afc_rev,period_ns,8.138
afc_rev,power_mw,89.9889
afc_rev,setup_slack_ns,0.958349
afc_rev,synth_cells,46701
afc_rev,timed_endpoints,41986
afc_rev,wire_length_um,2.83569e+06
