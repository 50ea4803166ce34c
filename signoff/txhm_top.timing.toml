# Top timing configuration

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txhm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txhm_top_shift.sdc"]

# Scan inputs, bounded as asynchronous in functional mode
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.355]

# Tester timing at every port in scan mode
[[timing.port]]
name = ["smp_*", "sw_*", "res_*", "apb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Asynchronous crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_*", "u_fifo.read_*", "u_receiver.ack_toggle", "u_scheduler.request_toggle", "u_apb.request_toggle", "u_registers.ack_toggle"]
gated_by = ["u_resets.release_stage"]
reason = "capture FIFO Gray pointers (synthesis merges each top bit with the binary pointer's), switch request and acknowledge toggles, APB request and acknowledge toggles; the synchronizer stages are cleared by the core reset release (u_resets.release_stage), a register of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry", "u_receiver.ack_failed", "u_scheduler.request_element", "u_apb.request_addr", "u_apb.request_write", "u_apb.request_wdata", "u_registers.ack_rdata", "u_registers.ack_error"]
reason = "FIFO entries read after the write pointer, and words held stable while their toggle crosses"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_apb_n"]
modes = ["shift"]
reason = "the resets stay asynchronous in shift mode and reach only their synchronizers, which run on clk_scan"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs are idle in functional mode, where scan_en holds every chain, and shift mode times them on clk_scan"

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops and stitches the chains after placement"
