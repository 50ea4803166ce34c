Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a concrete failing case.
The plan was fixed for each one, and the last column names the test or run
that shows the fix. Bench runs are the plusargs entries of the top-level
testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A reset of one side of the capture FIFO or switch handshake leaves
       the other side's pointer and toggle. With both pointers at 12 after
       300 beats, ``rst_smp_n`` clears the write pointer, the read side sees
       20 entries and pops stale words; the toggle mismatch requests the
       element again and completes it from old and new beats.
     - serious
     - Each of ``rst_smp_n`` and ``rst_core_n`` is synchronized into the
       other domain, and while either is asserted both FIFO sides, the
       receiver, the switch control, the writer and both toggles are held
       in reset. After ``rst_smp_n`` alone the scheduler captures the
       element again from sample 0.
     - Bench runs ``test=resets`` and ``test=reset_min``: ``rst_smp_n``
       and ``rst_apb_n`` alone in mid-capture, and each reset at its
       minimum length from a random state;
       the captured element's record equals the model's.
   * - R2
     - The top's divider leaves reset 1 + M cycles before the partitions'
       dividers, because the partition's port register and reset pipeline
       add stages, so the top's ``clk_div4`` and the partitions' are out of
       phase.
     - serious
     - Every phase counter is reset from the ``rst_core_n`` synchronizer
       through exactly three ``clk_core`` flip-flops at both levels.
     - Divider phase check: four-state Icarus simulation comparing all nine
       divided clocks in every cycle after reset, at minimum reset length
       and from a random start.
   * - R3
     - The state SRAM and trend banks are never cleared, so the first
       element's trend rests on unwritten snapshots, and the flag and
       ``res_alarm`` go unknown in simulation and raise false alarms in
       silicon after each reset.
     - serious
     - A 5-bit snapshot count per element in flip-flops, cleared by
       ``rst_core_n``. The trend uses only written slots, the neighbor mean
       only neighbors with a nonzero count, and a flag stays 0 until the
       fourth snapshot.
     - Four-state simulation with no unknown control output after reset;
       bench runs ``test=workload`` and ``test=resets`` check ``res_alarm``
       and the results of the first sweep after reset against the model.
   * - R4
     - A capture has no timeout or abort. An element that never settles,
       or a stream that stops after beat 300, stops all monitoring, and a
       settled flag that drops mid-capture splices the capture.
     - serious
     - A capture timeout of 4,096 ``clk_smp`` cycles, an abort when
       ``smp_tuser`` changes element or drops the settled flag, the FIFO
       flushed, the failure recorded in the state word and the result, and
       the scheduler moves on.
     - Bench run ``test=capture_fail``: an element that never settles, a stream
       that stops, a settled flag that drops and an element change; each
       failure is reported and the next element is served.
   * - R5
     - A consumer that holds ``res_ready`` low fills any result queue. A
       collector that then stalls ``wb_ready`` stretches the element in
       write-back past 16,000 cycles, and one that discards words loses
       results without a record.
     - serious
     - The collector never waits for the results port. The port sends the
       latest result of each element marked in an updated map, and
       ``DROPS`` counts superseded results.
     - Bench run ``test=stall``: ``res_ready`` held low for a long
       stretch; ``ELEM_CYCLES`` stays within 16,000 and ``DROPS`` matches
       the model.
   * - R6
     - At one sample a ``clk_div2`` cycle a loop of up to 5 cycles allows
       only a delayed LMS. A plain LMS takes 10,240 cycles for two epochs
       and about 20,800 for the element.
     - serious
     - The fit is a delayed LMS with a 3-cycle error-to-coefficient loop.
     - Model convergence test at that delay; bench assertion on the loop
       length; ``FIGURE element_cycles``.
   * - R7
     - An insertion budget of 330 + 220 ps becomes 577.5 ps with the 5%
       late derate and about 602 ps with the clock pin's driving cell,
       over 595 ps.
     - serious
     - A nominal tree of at most (595 - 25) / 1.05 = 542 ps, split 310 ps
       to the partition pin and 210 ps inside; divided leaves within
       100 ps of the ``clk_core`` leaves at crossing pairs.
     - Insertion delay and skew scripts at SS with the derate, on the
       routed design and flat across the hierarchy (next stage of the
       flow); the placed figures are in the README.
   * - R8
     - An outline sized at 58% of the synthesis area ends at 68 to 72%
       once scan flip-flops, the tree and repair buffers are added.
     - serious
     - The outline is sized from the synthesis area plus 18%, and
       corrected from the first routed run.
     - Floorplan script and the floorplan check on the placed partition;
       the utilization script on the routed partition.
   * - R9
     - ``LAGS_PER_CYCLE`` = 2 needs 32 passes of 512 cycles for the
       correlation alone, about 21,000 cycles for the element.
     - minor
     - The RTL builds at 2, but the choice is between 4 and 8.
     - Element cycles at each legal value, from the model's schedule and
       the bench, in the README.
   * - R10
     - About 150 west pins must leave through a 12 um west channel, which
       holds about 125 at two M4 tracks a pin.
     - minor
     - West pins on M4 and M6; the channel's mouth holds port logic and may
       be wider.
     - Pin placement in the top floorplan script; global route with no
       overflow at the west channel (next stage of the flow).
   * - R11
     - A transfer register that loads only in the last ``clk_core`` cycle
       of a divided period keeps 256 of 512 pairs sent one a cycle and
       drops one-cycle pulses sent in another phase, so the sequencer never
       advances.
     - minor
     - Data toward a divided clock is held for the whole divided period,
       and events are levels or sticky flags cleared by acknowledgment.
     - Assertions in the RTL on the transfers into divided clocks, run by
       every bench run; the crossing report per clock pair.
   * - R12
     - ``u_state`` and the trend banks are single-port macros with three
       users and no arbiter, so an APB poll meets a collector write.
     - minor
     - A fixed-priority arbiter at each (collector, neighbor test, results
       port, APB), with APB waiting through ``apb_pready``.
     - Bench run ``test=memory``: APB reads of state and trend words
       during write-back, with the outcome of the interface.
   * - R13
     - The ``clk_core`` pin at the north-east corner lies on ``u_chan1``'s
       footprint, so the top has no rows there for the input buffer.
     - serious
     - ``u_chan0`` and ``u_chan1`` stand back from the north edge by a
       12 um channel that holds the input buffer and the trunk.
     - Top floorplan script and the floorplan check (pin sides, channel
       widths); the sign-off electrical check on the top.
   * - R14
     - With one updated map for both users, the results port can clear an
       element's mark before the neighbor test reaches it. While the test
       works on element 8, element 9 is written back, sent and cleared, so
       it is never tested and its flag and ``res_alarm`` stay stale. The
       outcome then depends on ``res_ready``.
     - serious
     - The test takes its elements from a queue of its own that every
       write-back fills. The results port's map is marked only by the test
       and by failed captures. An assertion checks that no write-back finds
       the queue full.
     - Bench run ``test=pending``: column 1 swept four times with
       ``res_ready`` always high, then with a consumer ready one cycle in
       six, each flag, ``FLAGS_LO``/``HI`` and ``res_alarm`` against the
       model; the queue assertion in every bench run. Write-backs are at
       least 670 cycles apart with the specified clocks, so the race itself
       is not reached.
   * - R15
     - A result held at the results port by ``res_ready`` for a whole sweep
       is superseded by a write-back that finds the mark already set. The
       port clears the mark when the old result is taken, so the newest
       result is never sent. The port also has no place in the state SRAM
       arbiter.
     - serious
     - The port is the third user of the state SRAM arbiter. It clears the
       mark in the cycle in which its read of the whole word is granted, a
       mark set in that cycle stays, and the beats come from that copy. An
       element is not read between its write-back and the test's mark,
       because its word is then newer than its mark and flag.
     - Bench runs ``test=stall`` and ``test=overlap``: a result held across
       one and two write-backs, then the newest sent and ``DROPS`` counted,
       and a consumer released at twelve offsets around a write-back, each
       result matched to its visit.
   * - R16
     - The divider gates stay closed while the phase counters are held at
       0, so the synchronously reset divided logic gets no edge in reset.
       After a core reset during a write-back the sequencer resumes in its
       old phase. Opening the gates in reset instead runs logic timed at
       1,778 and 3,556 ps at 889 ps.
     - serious
     - The phase counters leave reset first, in one cycle at both levels,
       and the gates follow the phase only. Every other core and
       divided-clock flip-flop stays in reset for two ``clk_div4`` edges and
       is released at the start of the third ``clk_div4`` period, in the
       same cycle at both levels.
     - Four-state Icarus checks: no divided edge sooner than its period,
       also in reset; one release cycle on a ``clk_div4`` edge after two
       ``clk_div4`` edges in reset; divided-clock state made unknown in
       reset is known after the release. They fail on copies with the gates
       opened in reset or the partition released with its divider.
       Partition run ``test=reset_writeback`` resets in every write-back
       word, and top run ``test=overlap`` resets the core at twelve offsets
       through a write-back.
   * - R17
     - Software reads a 256-bit state word in eight APB accesses. A
       write-back between them gives the gain of one measurement with the
       regrowth of the next, and no error is shown.
     - minor
     - A write to ``MEM_SEL`` copies the whole word into ``MEM_DATA0`` to
       ``7`` from one SRAM read, and the registers change only at the next
       ``MEM_SEL`` write.
     - Bench runs ``test=memory`` and ``test=overlap``: state and trend
       words read through ``MEM_SEL``, with a write-back between the reads
       of the first and the last data words, each compared as one record.
   * - R18
     - The top's static drop run loads M7 with the SRAMs' locked power and
       the top's own cells only. The four partitions, which draw through
       the same M7 straps and hold most of the cells, are left out, so both
       levels can pass while the chip's total drop exceeds 3%.
     - serious
     - The top's drop is judged with each partition's M6 supply pins loaded
       with that partition's own power on the sustained workload (14.54 mW
       a partition at TT). The sign-off command does this for a hardened
       block by default.
     - The top's sign-off drop check (0.74% at 173.8 mW in runs r19 and
       r21, with each partition at its own 15.12 mW). The comparison of the drop
       run's current with the SRAMs', the top cells' and four partitions'
       together is not recorded.
   * - R19
     - The 355 ps results budgets do not say which clock they count from.
       Counted from the ``clk_core`` pin, the outputs have 38 ps left after
       the tree; counted from a balanced clock, the chip must know the
       latency.
     - serious
     - Every port budget counts from the mean clock arrival at the block's
       registers (``at_mean_arrival`` in the constraints). The interface's
       Port timing section gives that arrival, 468.9 ps after the pin
       at SS on the released layout, which the chip's results logic must be
       clocked with.
     - Sign-off's port checks on the mean arrival; the arrival from the
       sign-off run of the released top (run r21).
   * - R20
     - The top is synthesized and floorplanned on the partition's views
       after its clock tree and finished on the routed views. Its database
       then holds the earlier LEF, whose obstructions differ from the
       routed partition's in 12 places, and sign-off's macro check fails
       against the routed LEF.
     - serious
     - The top is built on the routed partition's views from synthesis
       on, so that the LEF in its database is the one it is signed off
       with.
     - Sign-off's macros check on the top (r16 was built so; it passes in
       the sign-off runs r18, r19 and r21).
   * - R21
     - In shift mode the clk_smp and pclk registers are clocked from
       ``clk_core`` through the clock muxes. With the muxes' test inputs on
       a ``clk_core`` leaf, those registers come the whole clk_smp or pclk
       tree after the ``clk_core`` registers, and scan hops into them miss
       hold by 190 ps at SS. The flow repaired hold in ``func`` only, so
       the miss was first seen at sign-off.
     - serious
     - Each mux's test input is fed by a buffer chain at the arrival that
       puts the registers behind it at the ``clk_core`` mean. Hold is also
       repaired in ``shift`` at FF and SS, after the ``func`` repair and
       before ``func`` is timed again at SS, at the tree and in the ECO.
     - Shift-mode slack at sign-off (-190.1 ps in r13, met in r19 and
       r21); the tree's balance report gives each mux input's target and
       arrival.
   * - R22
     - The partition's assertions judge from the first clock edge. Gate
       simulation starts every register at a random value, and the
       partition's synchronized reset can start high, so
       ``mu_hold_check`` fires before the reset has acted.
     - moderate
     - Every assertion in the partition judges only after its reset has
       been seen once. What each checks is unchanged.
     - Sign-off's gatesim on the top (failed in r13, passes in r18, r19
       and r21); a scratch copy that moves the step shifts during the fit
       still fires ``mu_hold_check``.
   * - R23
     - With fixed step shifts the fit converges only near the drive level
       that ``MU_SHIFT`` was chosen for. At the reset value 5 of 12 captures
       over -10 to -6 dBFS do not converge, so the gain, the trend and
       ``res_alarm`` depend on software knowing each element's level.
     - serious
     - The partition measures the reference power in the first correlation
       pass and moves the shifts by it (one step of S1 and three of S3 an
       octave), so ``MU_SHIFT`` sets them for -8 dBFS and its reset value
       serves from -10 to -6 dBFS.
     - ``test_convergence_reset_mu_shift`` (12 of 12); the partition bench
       against the model's records.
   * - R24
     - Each capture pair stood with its two SRAMs abutting. The upper
       SRAM's ``rd_out[0]`` then lies 48 nm from the lower one's
       obstruction on M4, a spacing violation that the router cannot clear
       (4 at the top in run r13).
     - moderate
     - The two SRAMs of a pair stand 0.576 um (12 M4 pitches) apart, each
       pin group 0.288 um from its partition pins. The top floorplan check
       wants a gap of 0.1 to 1 um.
     - The top routed with no violation (runs r14, r16, r18, r19 and
       r21);
       sign-off's routing check.
   * - R25
     - Both levels were synthesized with an empty adder map and
       ``-noabc`` (run r01), and the first coarse pass of the flow's
       hierarchical synthesis turns every product into a ``$macc``, so that
       ``synth -booth`` finds nothing. Each 16 by 16 product of the fit is
       then an array of adders: the partition held 73,436 cells and
       9,231.9 um2 of standard cells (r21), and filled its frozen outline to
       59.0% against 58%.
     - moderate
     - The products are Booth-encoded in the canonicalize step, and the
       compressor trees of the fit and the regrowth filter use full-adder
       cells. The partition outline is derived from the new cell area at
       58% and 3:2.
     - The candidates at placement (run r22) and the partition build of
       run r23.
   * - R26
     - ``make check-flat`` in ``shift`` reported 118.4 ps of skew over the
       hierarchy at SS on release 1.0's layouts. The latest sinks were scan
       lockup latches, timed at their opening edge, which is the falling
       edge. At every sink the tree brings that edge about 36 ps after the
       rising one, so the figure added duty-cycle distortion to the skew.
       The check also skipped every register behind a clock gate in
       ``shift``, because OpenSTA passes no rising edge through a gate
       whose enable is held at 1.
     - serious
     - The clock and flat checks time a latch at its closing edge, where
       its hold is checked, the edge that the flip-flops are timed at. In
       ``shift`` the flat check holds ``scan_mode`` only at the clock
       muxes, so the gates pass the test clock, and a register without
       one clock arrival fails it. A planted fault behind a gate must
       fail it.
     - ``make check-flat`` and ``check-flat-bad`` on release 1.0's layouts
       (run r24): 95.6 ps in ``shift`` and 93.4 ps in ``func`` at SS, all
       21,271 registers timed in ``shift``.
   * - R27
     - A clean ``make signoff`` took 5 h 30 min on a 15-core machine, and
       release 1.0's run r21 about nine hours with one resume. The top's
       tree stage re-estimated every wire and retimed the whole design for
       each of 856 trial chains (49 to 100 minutes), and each top ECO
       session with any change rerouted the whole block (three sessions,
       37 to 72 minutes each).
     - serious
     - The tree stage estimates only the nets that a trial changes (the
       same database as r21's in 10 minutes). ECO sessions time from the
       routed SPEF and mend ``func`` hold misses by threshold swaps, which
       need no route. Every ECO session leaves the nets it changes
       unrouted, and the last session of a level routes it once: the top's
       four repair sessions took 11 minutes and its one route ended with 0
       violations (r28). The top's first route stops after one pass, since
       its last session always routes again. The hold sessions repair the
       scan-input paths to 30 ps, whose misses after routing cost r29's
       partition a second route of 75 minutes. Global-route adjustments by
       layer cut the first-pass violations by a quarter at the top but did
       not shorten the partition's route (r27, r29). No clean rebuild of
       release 1.1 has run from end to end.
     - Stage times of r21 against r23 and r29 (partition) and r25 and r28
       (top).
   * - R28
     - Survivor 16 of the top's mutant run (``txhm_chan_control.sv:73``,
       ``busy_before``) changes only a start one cycle after ``elem_busy``
       falls, which the top cannot send, and the partition bench has no
       check for it.
     - minor
     - None yet. The testbenches are held fixed for release 1.1, so a
       partition bench check waits for the next bench change. The
       argument stands in the README.
     - The top's mutant run of r21.
