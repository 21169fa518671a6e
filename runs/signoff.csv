name,figure,value
afc,bench_register_wait_cycles,11
afc,bench_restart_samples,9
afc,bench_rx_to_tx_cycles,6
afc,bench_sample_period_cycles,32
afc,cell_area_um2,976013
afc,core_area_um2,3.96291e+06
afc,die_area_um2,4.05229e+06
afc,excepted_endpoints,3318
afc,exceptions,17
afc,hold_slack_ns,0.087144
afc,max_delays_ns,8.138
afc,multicycles,3
afc,period_ns,8.138
afc,power_mw,89.9877
afc,setup_slack_ns,1.1727
afc,synth_cells,46790
afc,timed_endpoints,41986
afc,wire_length_um,2.83219e+06
