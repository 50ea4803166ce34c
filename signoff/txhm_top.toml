# Top sign-off configuration
include = ["signoff/txhm_top.limits.toml", "signoff/txhm_top.timing.toml"]
design = "designs/txhm_top.json"

[files]
synth = "build/txhm_top/1_synth.v"
odb = "build/txhm_top/6_final.odb"
gds = "build/txhm_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "txhm_chan"
lef = "build/txhm_chan/txhm_chan.lef"
gds = "build/txhm_chan/6_final.gds"
lib = { slow = "build/txhm_chan/txhm_chan_ss.lib", typical = "build/txhm_chan/txhm_chan_tt.lib", fast = "build/txhm_chan/txhm_chan_ff.lib" }
