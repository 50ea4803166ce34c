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
set scan_in_hold_margin 30

# Routing
# Global routes of r23 at a flat 0.25 filled M2 to 40% and M3 to 46%, but M4
# to M6 under 10%, and detailed routing then spent an hour clearing 18,000
# violations, 12,000 on M2, where the cell pins and the full adders' input
# rails lie. Less capacity on M2 and M3 moves the longer nets up.
set route_adjustment {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15}
set drv_margin 10
set clock_port clk_core
set divider_pattern {u_clkgen/*}
set clock_gate_count 2
set divider_inset 3.0

# Fill and views
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_physical_cells {FILLER* TAPCELL*}
set eco_hold_margin 5
