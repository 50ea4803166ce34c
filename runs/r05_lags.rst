r05: partition size at each correlator width
============================================

The partition was synthesized at ``LAGS_PER_CYCLE`` = 2 and 8 from a
build-time copy of the package (``make LAGS=2 chan-synth``), beside the
committed 4 (r03).

====== ======== ============ =========== =====================
lags   cells    area (um2)   flip-flops  clk_core cycles
====== ======== ============ =========== =====================
2      66,528   8,033.0      3,245       20,896 (model)
4      71,764   8,694.2      3,634       12,406 (bench)
8      81,999   10,008.8     4,419       8,296 (model)
====== ======== ============ =========== =====================

The cycle figures at 2 and 8 are the model's estimate from the schedule
in the specification, with the delay at 0; the figure at 4 is the
partition bench's ``FIGURE element_cycles``. At 2 the element takes
20,896 cycles, over the 16,000 allowed, and at 8 the partition has 81,999
cells, over the 78,000 that sign-off's size check allows for the 52,000-cell
ceiling. So 4 is the only width that keeps both, and the nearest to the
planned 26,000 cells among those that keep the element budget.
