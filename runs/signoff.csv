name,figure,value
txhm_chan,bench_element_cycles,12404
txhm_chan,cell_area_um2,9101.89
txhm_chan,core_area_um2,15756.9
txhm_chan,die_area_um2,16383.8
txhm_chan,excepted_endpoints,0
txhm_chan,exceptions,3
txhm_chan,hold_slack_ns,0.008297
txhm_chan,period_ns,0.888889
txhm_chan,power_mw,14.6706
txhm_chan,setup_slack_ns,0.011933
txhm_chan,synth_cells,71902
txhm_chan,timed_endpoints,18360
txhm_chan,wire_length_um,322330
