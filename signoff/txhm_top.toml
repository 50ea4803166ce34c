# Top sign-off configuration
include = ["signoff/txhm_top.limits.toml", "signoff/txhm_top.timing.toml"]
design = "designs/txhm_top.json"

# Partition views: views_final from the routed partition, views_5_2_place for an early start
[vars]
chan_views = "build/txhm_chan/views_final"

[files]
synth = "build/txhm_top/1_synth.v"
odb = "build/txhm_top/final/txhm_top.odb"
gds = "build/txhm_top/final/txhm_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "txhm_chan"
lef = "$chan_views/txhm_chan.lef"
gds = "build/txhm_chan/final/txhm_chan.gds"
lib = { slow = "$chan_views/txhm_chan_ss.lib", typical = "$chan_views/txhm_chan_tt.lib", fast = "$chan_views/txhm_chan_ff.lib" }

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Specified inputs that the design ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "smp_tuser[7]"]
reason = "the interface specification ignores the byte offset of the word-aligned APB address and the top bit of the sample user field"
