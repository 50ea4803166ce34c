# Partition timing configuration

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txhm_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txhm_chan_shift.sdc"]

# Drivers and loads at every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Boundary budgets on clk_core, derived from the top floorplan in the
# functional constraints
[[timing.port]]
name = ["rst_n", "elem_start", "elem_index", "wb_ready", "cfg_part_id", "cfg_mu_shift", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["elem_busy", "wb_valid", "wb_last", "wb_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cap_ref_rdata", "cap_obs_rdata"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["cap_rd_en", "cap_rd_addr"]
modes = ["func"]
output_ns = [0.0, 0.520]

# Half of the test cycle outside the partition
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the eight chains after placement"
