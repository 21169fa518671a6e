name,figure,value
afc,bench_register_wait_cycles,11
afc,bench_restart_samples,9
afc,bench_rx_to_tx_cycles,6
afc,bench_sample_period_cycles,32
afc,cell_area_um2,999459
afc,core_area_um2,4.01128e+06
afc,die_area_um2,4.10117e+06
afc,excepted_endpoints,3222
afc,exceptions,17
afc,hold_slack_ns,0.088097
afc,max_delays_ns,8.138
afc,multicycles,3
afc,period_ns,8.138
afc,power_mw,115.409
afc,setup_slack_ns,1.31704
afc,synth_cells,51927
afc,timed_endpoints,41208
afc,wire_length_um,2.89346e+06
