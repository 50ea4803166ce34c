name,figure,value
txhm_chan,bench_element_cycles,12404
txhm_chan,cell_area_um2,9231.88
txhm_chan,core_area_um2,15756.9
txhm_chan,die_area_um2,16383.8
txhm_chan,excepted_endpoints,0
txhm_chan,exceptions,3
txhm_chan,hold_slack_ns,0.00709
txhm_chan,period_ns,0.888889
txhm_chan,power_mw,15.1214
txhm_chan,setup_slack_ns,0.018438
txhm_chan,synth_cells,73436
txhm_chan,timed_endpoints,19045
txhm_chan,wire_length_um,328092
txhm_top,bench_element_cycles,12407
txhm_top,cell_area_um2,5341.18
txhm_top,core_area_um2,112471
txhm_top,die_area_um2,113129
txhm_top,excepted_endpoints,684
txhm_top,exceptions,17
txhm_top,hold_slack_ns,0.006207
txhm_top,max_delays_ns,0.888889
txhm_top,period_ns,0.888889
txhm_top,power_mw,173.812
txhm_top,setup_slack_ns,0.029051
txhm_top,synth_cells,35421
txhm_top,timed_endpoints,34878
txhm_top,wire_length_um,472882
