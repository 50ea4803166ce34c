# Register arrays as flip-flops, and products as Booth multipliers

# Map the inferred memories to flip-flops before synthesis. Left as memories,
# their ports are merged into wide words (memory_share, opt_mem_widen), so the
# flip-flops of acc_q[1] would be named acc_q[0][26] to acc_q[0][51].
memory_collect
memory_map

# Encode the products in radix-4 Booth here, because the flow's hierarchical
# synthesis runs its first coarse pass without arguments: there 'alumacc'
# turns every product into a $macc, and a later 'synth -booth' finds none.
# Without this, each 16 x 16 product of the fit and 8 x 8 product of the
# correlator is an array of adders.
opt_expr
opt_clean
wreduce
booth

# Build the compressor trees of the fit and the regrowth filter from
# full-adder cells, at half the area of gates. The correlator's products
# keep gates, because at 888.9 ps the slower cells cost more in repair
# than they save.
techmap -map [file join [file dirname [info script]] fa_map.v] txhm_lms*/t:\$fa txhm_regrowth*/t:\$fa
