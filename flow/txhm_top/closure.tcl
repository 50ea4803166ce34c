# Top closure settings

# Clock tree
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_port_buffer BUFx24_ASAP7_75t_L
set cts_extra_options {}
set cts_detached_pins {}
foreach sram $sram_masters {
  lappend cts_detached_pins [list master $sram clk]
}
lappend cts_detached_pins {instance u_*_clock_mux/u_mux B1}
set cts_chained_masters $sram_masters
set cts_macro_clock_pins {{u_chan0 clk_core} {u_chan1 clk_core} {u_chan2 clk_core} {u_chan3 clk_core}}
set cts_macro_buffer BUFx12f_ASAP7_75t_L
set cts_macro_tries 6
set cts_macro_step 80
set cts_macro_tolerance 10.0
set cts_leaf_tolerance 30.0
set cts_chain_hook [file join [file dirname [info script]] cts_balance.tcl]
# Balance passes of the hook, and the most root buffers that it may add to
# bring the registers to the partition farthest from the clock pin
set cts_balance_passes 3
set cts_raise_limit 4
# A buffer at each chained clock pin that the last step of wire would reach
# with a slow edge
set cts_chain_end_buffer 1
set cts_chain_end_buffer_distance 20.0
set cts_balanced_gates {u_divider/u_div4_gate/u_gate}
set cts_balanced_muxes {{u_smp_clock_mux/u_mux B1 A1} {u_apb_clock_mux/u_mux B1 A1}}
set clock_port clk_core
# Only the gate goes to the clock pin. On the register tree, the phase counter
# there got a leaf of its own at the end of a 300 ps branch.
set divider_pattern {u_divider/u_div4_gate/*}
set clock_gate_count 1
set divider_inset 3.0
set hold_margin 15
set scan_hold_margin 10
set scan_in_hold_margin 30

# Routing
# As at the partition: with r25's global routes at a flat 0.25, the first
# pass of detailed routing met 15,162 violations, 10,117 of them on M2
set route_adjustment {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
# The partition's scan_out[0] of u_chan3 reached its port buffer over a 139 um
# wire from a BUFx2: 234 ps at global route, 411 ps routed (limit 320), after
# a detour on M3. Long nets get a buffer, and the margin is wider at the top.
set drv_margin 20
set drv_max_wire_length 120
# The top's last ECO session routes the whole block again from a fresh global
# route, so its first detailed route only gives the ECO sessions their
# parasitics. r25's first pass took 20 of its 62 minutes of detailed routing
# and left every net routed with 15,162 local violations. One pass is run,
# and the last ECO session routes the block whatever the sessions change.
set route_end_iter 1
set eco_route_always 1

# Fill and views
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_physical_cells {FILLER* TAPCELL*}
set eco_hold_margin 5
