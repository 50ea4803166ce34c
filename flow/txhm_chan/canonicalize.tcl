# Register arrays as flip-flops

# Map the inferred memories to flip-flops before synthesis. Left as memories,
# their ports are merged into wide words (memory_share, opt_mem_widen), so the
# flip-flops of acc_q[1] would be named acc_q[0][26] to acc_q[0][51].
memory_collect
memory_map
