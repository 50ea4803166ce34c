# Partition closure settings

# Clock tree
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_detached_pins {}
set cts_macro_clock_pins {}
set cts_chained_masters {}
set hold_margin 15
set scan_hold_margin 10

# Routing
set route_adjustment 0.25
set drv_margin 10
set clock_port clk_core
set divider_pattern {u_clkgen/*}
set clock_gate_count 2
set divider_inset 3.0

# Fill and views
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_physical_cells {FILLER* TAPCELL*}
set eco_hold_margin 5
