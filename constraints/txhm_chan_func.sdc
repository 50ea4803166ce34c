# Channel partition, functional mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk_core -period 888.889 [get_ports clk_core]

# Divided clocks
# Each divider gate passes one clk_core pulse per divided period, so the
# divided clocks are made of clk_core edges 1, 2 and 5 (or 9). The gates are
# found by cell and name, which also holds in the flat layout.
set div2_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *clkgen*div2*"]
set div4_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *clkgen*div4*"]
if {[llength $div2_gate] != 1 || [llength $div4_gate] != 1} {
  error "expected one clk_div2 and one clk_div4 gate, found [llength $div2_gate] and [llength $div4_gate]"
}
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins -of_objects $div2_gate -filter "direction == output"]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [get_pins -of_objects $div4_gate -filter "direction == output"]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# Hold the test controls low, so that the divider gates follow their enables
# and the scan flip-flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# Set TXHM_TIMING_VIEW in the environment when the timing views are written.
# The drivers are then left out, because write_timing_model would add the
# clock driver's delay to every arc of the view.
if {![info exists ::env(TXHM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every port is timed on clk_core against the mean clock arrival at the
# partition's registers, so a budget is the part of the 888.9 ps cycle that
# lies outside the partition. Of the cycle, 25 ps is setup uncertainty and
# 100 ps is held for clock skew between the levels, which leaves 763.9 ps.
# Each path's spare time is split about evenly between the levels (SS corner,
# 5% derate on cells, 10% on the SRAM):
#
#   path                  top part                    partition part    in all   budget
#   top reg to port reg   clock to output 60,         buffer, wire 35,  150 ps   input 500
#                         buffer and channel 35       setup 20
#   port reg to top reg   channel and buffer 35,      clock to output   140 ps   output 470
#                         setup 20                    60, buffer 25
#   capture read data     SRAM clock to output        buffer, wire 35,  310 ps   input 580
#                         218 + 10%, channel 15       setup 20
#   capture address       channel 10, mux 25, hold    clock to output   245 ps   output 520
#                         buffers 75, SRAM setup 50   60, buffer 25
#
# For example, the read data arrive 255 ps after the SRAM clock, and the
# budget is 255 + 100 skew + 225 spare = 580 ps, which leaves the partition
# 863.9 - 580 = 283.9 ps for its 55 ps. The top owns hold across the boundary,
# because its clock tree sets the skew there, so every minimum is 0.
set outside [at_mean_arrival clk_core]

# Reset and element control from the top
set control_in [get_ports {rst_n elem_start elem_index[*] wb_ready cfg_part_id[*] cfg_mu_shift[*]}]
set_input_delay {*}$outside -max 500 $control_in
set_input_delay {*}$outside -min 0 $control_in

# Element status and write-back to the top
set writeback_out [get_ports {elem_busy wb_valid wb_last wb_data[*]}]
set_output_delay {*}$outside -max 470 $writeback_out
set_output_delay {*}$outside -min 0 $writeback_out

# Capture SRAM read data
set capture_in [get_ports {cap_ref_rdata[*] cap_obs_rdata[*]}]
set_input_delay {*}$outside -max 580 $capture_in
set_input_delay {*}$outside -min 0 $capture_in

# Capture SRAM address and enable
set capture_out [get_ports {cap_rd_en cap_rd_addr[*]}]
set_output_delay {*}$outside -max 520 $capture_out
set_output_delay {*}$outside -min 0 $capture_out

# Scan chain ends
# The chain ends carry no functional data with scan_en low, but they are
# timed here with the register budgets so that the timing views keep their
# arcs for the top's shift mode.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 500 $scan_data_in
set_input_delay {*}$outside -min 0 $scan_data_in
set_output_delay {*}$outside -max 470 $scan_data_out
set_output_delay {*}$outside -min 0 $scan_data_out
