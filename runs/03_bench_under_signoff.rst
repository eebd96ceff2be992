Bench under the sign-off build, mutants and coverage
====================================================

The bench passed all ten runs in our own simulator build, but every run failed in the sign-off command's build at
300 ns::

    BENCH FAIL at 300.116 ns: no RESET status after 300 clk_fab cycles

The design never left reset there. Sign-off compiles the files in another order, and the SRAM models' ``timescale``
left the bench interface in picoseconds while the bench top ran in nanoseconds. The reset driver waited for a point 20 ps
clear of every clock edge by reading the last clock edge through the interface, and that test never came out true, so
the reset pins stayed low. We also found that the macro models stamped edges with ``$time``, which rounded two clk_smp
edges to one stamp under nanosecond units and gave false read-write collisions.

Fixes: the macro models carry their own ``timescale`` and stamp with ``$realtime``; the bench's clocks and pin edges come
from module processes at times computed in whole picoseconds, with nothing polled through the interface. The bench
then passed under sign-off.

========================= ============================== ============================================
Check                     Before                         After
========================= ============================== ============================================
bench                     0 of 10 runs                   12 of 12 runs, 7.6 s in all
mutants (all)             22 of 30 (73%)                 26 of 30 (87%), bar 85%
mutants (control)         not reached                    20 of 20, bar 70%
coverage                  not run                        lines 99.8%, branches 99.8%
========================= ============================== ============================================

The first mutant run left two survivors in the clock controllers, which no run had exercised in test mode. A capture
run now checks that a capture in one domain loads that domain's registers exactly twice and the other's never. Two more
saturation runs hold the flag to exactly 65,535 hits.

Four mutants of the default draw survive, and the bar is met exactly, so an RTL edit that moves the draw can tip it:

- ``sequencer.sv`` settle counter stuck: it only delays the pass commit, and no figure but ``cal_cycles`` bounds it.
- ``u_cg_fit`` enable stuck at 1: a power-saving gate, whose loads then do the same work.
- the inbound FIFO's read-pointer synchronizer cut to one stage: it changes only ``in_ready`` latency in a zero-delay
  simulation, so the bench cannot see it. The crossings check of sign-off covers the structure.
- ``fit_solver.sv`` square bit 15 stuck at 0: the squares never exceed 17,161, so it changes nothing, but the proof
  ran out of time.

Other draws (seeds 2 and 3) pass; seed 3 leaves survivors that we have not chased, such as the divider's clamp boundary.
