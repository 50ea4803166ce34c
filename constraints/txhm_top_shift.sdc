# Meiningen-TXHM top, scan shift mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Test clock on the core clock pin
create_clock -name clk_scan -period 10000 [get_ports clk_core]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# Hold scan_mode high at the two clock muxes' selects only, so that they pass
# clk_core to the clk_smp and pclk logic. Held at the port, it would also
# hold the test enables of the divider gates here and in the partitions, and
# OpenSTA passes no clock edge through a gate whose test enable is held at 1,
# so every register behind a gate would go untimed. Left free there, the
# gates pass clk_scan as they pass clk_core in func. scan_en stays free, so
# that shift and capture cycles are both timed.
set_case_analysis 1 [get_pins {u_smp_clock_mux/u_select_inv/A u_smp_clock_mux/u_mux/B2 u_apb_clock_mux/u_select_inv/A u_apb_clock_mux/u_mux/B2}]

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derates
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester applies inputs and strobes outputs 4 ns from the test clock.
set outside [at_mean_arrival clk_scan]

# Scan chains
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports in capture cycles
set function_in [get_ports {smp_tvalid smp_tdata[*] smp_tuser[*] res_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set function_out [get_ports {sw_sel[*] sw_strobe res_valid res_data[*] res_alarm apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $function_in
set_input_delay {*}$outside -min 0 $function_in
set_output_delay {*}$outside -max 4000 $function_out
set_output_delay {*}$outside -min 0 $function_out

# Reset inputs
# The resets stay asynchronous in test. Bound each pin to its synchronizers
# as in functional mode, and leave removal unchecked because the release is
# synchronized.
set reset_in [get_ports {rst_core_n rst_smp_n rst_apb_n}]
set_max_delay 888.889 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
