# Partition flow settings

set design txhm_chan
set macro_lefs {}
set macro_libs {ss {} tt {} ff {}}
set ocv_derate 0.05

# Floorplan
set utilization 0.58
# Growth of cell area from the scan netlist to the routed layout, taps, tree
# and repair included (r23: 7,615.8 um2 after the scan swap, 7,840.5 um2 of
# cells and taps routed)
set area_growth 1.030
set aspect_ratio 1.5
set core_margin 1.08
set pin_layer M4
set pin_length 0.192
set pin_min_pitch 0.096
set min_routing_layer M2
set max_routing_layer M6
set tap_distance 25

# Capture pair facing the east edge
set capture_macro fakeram_256x64
set capture_stack {obs ref}

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4

# Placement
set test_enables {scan_en scan_mode}
set clock_ports {clk_core}
set place_density 0.62
set setup_margin 0
set scan_chains 8
set scan_chain_limit 800
set scan_port_base 0
set scan_band_height 10.8
set scan_end_clock clk_core
set sync_first_pattern ""
