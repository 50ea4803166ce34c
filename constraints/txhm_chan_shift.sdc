# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Test clock on the core clock pin
create_clock -name clk_scan -period 10000 [get_ports clk_core]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# scan_mode is not held by case analysis. It opens both divider gates
# through their test enable, but OpenSTA passes no clock edge through a gate
# whose test enable is held at 1, and the clk_div2 and clk_div4 registers
# would go untimed. Left free, the gates pass clk_scan as they pass clk_core
# in func. scan_en stays free too, so that shift and capture cycles are both
# timed.

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Half of the 10 ns test cycle lies outside the partition. At the top that
# covers the tester's 4 ns at the scan pins and the route to the partition.
set outside [at_mean_arrival clk_scan]

# Scan chains
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports in capture cycles
set function_in [get_ports {rst_n elem_start elem_index[*] wb_ready cfg_part_id[*] cfg_mu_shift[*] cap_ref_rdata[*] cap_obs_rdata[*]}]
set function_out [get_ports {elem_busy wb_valid wb_last wb_data[*] cap_rd_en cap_rd_addr[*]}]
set_input_delay {*}$outside -max 5000 $function_in
set_input_delay {*}$outside -min 0 $function_in
set_output_delay {*}$outside -max 5000 $function_out
set_output_delay {*}$outside -min 0 $function_out
