r15: the partition with level-derived step shifts and fewer scan hold buffers
=============================================================================

Two failing tests called for RTL changes after freeze (commit 3c937f4).
Gate simulation of the top stopped on the partition's assertions, which
fired from the random start before the partition's reset had acted; each
assertion now judges only after reset has been seen once. And the fit did
not converge at the reset ``MU_SHIFT`` in 5 of 12 captures over -10 to
-6 dBFS::

    FAIL test_convergence_reset_mu_shift: 0x69 not converged in 5 of 12 captures

The partition now sums the reference power in the first correlation pass
(``txhm_step_shift``) and moves S1 by one and S3 by three steps an octave
from the -8 dBFS setting. The model's convergence test passes 12 of 12 and
the same rule converged 116 of 120 fresh random captures over the range
(scratch run of the model, not committed). The test of a claim that the
interface had dropped (``test_no_mu_shift_converges_at_minus_6_dbfs``) was
deleted. The tests of 0x57 at -10 dBFS and 0x78 at -6 dBFS now fail and
stay in as listed misses, since the register's values mean other shifts.

The new module adds 1,401 cells; the partition keeps the RTL-freeze outline
(102.384 x 153.900 um, now a locked goal on the die), so utilization rose
from 58.2% to 59.0%.

The hold repair at FF gave almost every scan hop a buffer: a direct QN to
SI hop has about 14 ps of hold slack, under the 15 ps margin. The repair now
cuts the scan hops from a first pass at 15 ps and repairs them in a second
at 10 ps (commit e8bec85). The hold buffer classes of r12 and r13 are in
``hold_buffers_r12_r13.txt``.

Mutants: of the new module's three survivors, the power taken before the
last sample is now caught by four level-boundary captures (commit 08d63dc).
The other two (a level bit that only differs for P of at most 3, where both
shifts clamp to 0, and a level pipeline that updates after every sample
before the fit reads it) are equivalent. Mutants 28 and 100 are equivalent
too; 90 and 97 start an element one clk_div4 period earlier, which the
specification allows.

========================================== ================ ================
figure                                     r12              r15
========================================== ================ ================
synthesized cells                          71,902           73,436
utilization of the core                    58.2%            59.0%
setup SS / TT / FF (ps, sign-off)          +11.9/+133.8/    +18.4/+127.6/
                                           +174.5           +169.7
hold SS / TT / FF (ps, sign-off)           +8.8/+9.0/+8.3   +19.0/+15.4/+7.1
shift hold at FF (ps)                      +10.7            +7.1
hold buffers at the tree stage             2,124            1,134
hold buffers, first r15 pass (15 ps)       \-               2,182
clk_core skew at SS (ps, own check)        35.8             36.0
power at TT (mW)                           14.67            15.12
static IR drop                             0.43%            0.58%
mutants, all / control                     96.7% / 85%      93.3% / 80%
========================================== ================ ================

The whole sign-off run passes every check but ``record``, whose recorded
figures were r12's; the run with ``--record`` writes r15's into
``signoff.csv``. The partition's ECO sessions found nothing to repair at
either corner or mode.
