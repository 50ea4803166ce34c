name,figure,value
txhm_chan,bench_element_cycles,12404
txhm_chan,cell_area_um2,7799.78
txhm_chan,core_area_um2,13548.9
txhm_chan,die_area_um2,14131.6
txhm_chan,excepted_endpoints,0
txhm_chan,exceptions,2
txhm_chan,hold_slack_ns,0.00446
txhm_chan,period_ns,0.888889
txhm_chan,power_mw,14.2329
txhm_chan,setup_slack_ns,0.043406
txhm_chan,synth_cells,63403
txhm_chan,timed_endpoints,19075
txhm_chan,wire_length_um,244536
txhm_top,bench_element_cycles,12407
txhm_top,cell_area_um2,5308.45
txhm_top,core_area_um2,100272
txhm_top,die_area_um2,100894
txhm_top,excepted_endpoints,684
txhm_top,exceptions,17
txhm_top,hold_slack_ns,0.001247
txhm_top,max_delays_ns,0.888889
txhm_top,period_ns,0.888889
txhm_top,power_mw,170.06
txhm_top,setup_slack_ns,0.030833
txhm_top,synth_cells,35401
txhm_top,timed_endpoints,34879
txhm_top,wire_length_um,468616
