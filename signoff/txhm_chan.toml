# Channel partition sign-off configuration
include = ["signoff/txhm_chan.limits.toml", "signoff/txhm_chan.timing.toml"]
design = "designs/txhm_chan.json"

[files]
synth = "build/txhm_chan/1_synth.v"
odb = "build/txhm_chan/6_final.odb"
gds = "build/txhm_chan/6_final.gds"
