# Channel partition sign-off configuration
include = ["signoff/txhm_chan.limits.toml", "signoff/txhm_chan.timing.toml"]
design = "designs/txhm_chan.json"

[files]
synth = "build/txhm_chan/1_synth.v"
odb = "build/txhm_chan/final/txhm_chan.odb"
gds = "build/txhm_chan/final/txhm_chan.gds"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
