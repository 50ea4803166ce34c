# Meiningen-TXHM top, functional mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 888.889 [get_ports clk_core]

# Divided clock for the neighbor test
# The divider gate passes one clk_core pulse in four, so clk_div4 is made of
# clk_core edges 1, 2 and 9. The gate is found by cell and name, which also
# holds in the flat layout.
set div4_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *divider*div4*"]
if {[llength $div4_gate] != 1} {
  error "expected one clk_div4 gate, found [llength $div4_gate]"
}
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins -of_objects $div4_gate -filter "direction == output"]

# Sample clock
create_clock -name clk_smp -period 2034.505 [get_ports clk_smp]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# Hold the test controls low, so that the clock muxes pass clk_smp and pclk,
# the divider gate follows its enable and the scan flip-flops take their
# functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets against the mean clock arrival
set core_outside [at_mean_arrival clk_core]
set smp_outside [at_mean_arrival clk_smp]
set apb_outside [at_mean_arrival pclk]

# Results port (clk_core)
set_input_delay {*}$core_outside -max 355 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set results_out [get_ports {res_valid res_data[*] res_alarm}]
set_output_delay {*}$core_outside -max 355 $results_out
set_output_delay {*}$core_outside -min 0 $results_out

# Sample input (clk_smp)
set sample_in [get_ports {smp_tvalid smp_tdata[*] smp_tuser[*]}]
set_input_delay {*}$smp_outside -max 915 $sample_in
set_input_delay {*}$smp_outside -min 0 $sample_in

# Switch select (clk_smp)
set switch_out [get_ports {sw_sel[*] sw_strobe}]
set_output_delay {*}$smp_outside -max 815 $switch_out
set_output_delay {*}$smp_outside -min 0 $switch_out

# APB (pclk)
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Partition boundary
# The partitions are timed by their own views, which hold the partition's
# part of each boundary path. The top's part is the partition's budget: a
# signal must reach a partition pin 500 ps after the clock (580 ps for the
# capture read data), and a partition output has 470 ps from its pin to the
# top's register (520 ps to the capture SRAM). Each includes 100 ps for clock
# skew between the levels. No constraint is needed for it here.

# Scan chain ends
# With scan_en low the chains carry no functional data, and shift mode times
# their ports against clk_scan. A chain may begin or end on a register of any
# clock, so the ports are bounded here like the asynchronous crossings below,
# not cut. The input delay is the tester's 40% of the cycle, as in shift mode.
# The outputs take no delay, so that no clock is implied for them. The input
# delay counts from the clock edge at the pin, not from the mean arrival,
# because the bound ignores clock latency and would otherwise take the tree's
# insertion twice.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay -clock clk_core -max 355 $scan_data_in
set_input_delay -clock clk_core -min 0 $scan_data_in
set_max_delay 888.889 -ignore_clock_latency -from $scan_data_in
set_max_delay 888.889 -ignore_clock_latency -to $scan_data_out
set_false_path -hold -from $scan_data_in
set_false_path -hold -to $scan_data_out

# Asynchronous crossings
# Bound every path between the clk_core family, clk_smp and pclk by one
# clk_core period, the shortest period on either side. That keeps the bits of
# each Gray pointer of the capture FIFO within one cycle of each other, and
# brings each held word (FIFO entry, switch element, APB access and read data)
# in before its toggle has passed the two-stage synchronizer. A scan chain
# that passes from one of these clocks to another adds a hop that is idle with
# scan_en low and falls under the same bound. Hold is not checked, because the
# clocks have no fixed phase.
set core_clocks [get_clocks {clk_core clk_div4}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_div4 pclk}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_core clk_div4 clk_smp}]
set_max_delay 888.889 -ignore_clock_latency -from $core_clocks -to [get_clocks {clk_smp pclk}]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_div4 pclk}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_div4 clk_smp}]
set_false_path -hold -from $core_clocks -to [get_clocks {clk_smp pclk}]

# Reset inputs
# Each reset is asserted at once and released through two-stage synchronizers
# in the domains that it clears. Bound its pin to those synchronizers by one
# clk_core period, the shortest destination period, and leave removal
# unchecked because the release is synchronized.
set reset_in [get_ports {rst_core_n rst_smp_n rst_apb_n}]
set_max_delay 888.889 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
