Release 1.4: four functional mends and two constraint mends, laid out once
=========================================================================

Four faults of the RTL of every release from 1.0 to 1.3, and two constraint bounds weaker than the specification and
the integration notes, are mended in release 1.4. The RTL and bench changes are ``eco/release_1_4.patch``, applied after
the patches of releases 1.1 and 1.3 (``make r14-src``). The constraints are main's. The 1.2 GHz grade is laid out once
from these sources by the grade's flow, spare clusters included (``make g1200-release``), and signed off with
``signoff/interleave_cal_1200.toml``. The layouts of 1.0 to 1.3 and the ECO stages of 1.1 and 1.3 are no longer built;
they run at commit ``371cb3a``.

The faults
----------

Each new test was run on release 1.3's RTL with the new bench at 833.333 and 888.889 ps, seeds 1 to 4, and failed in
every run. On the final mended RTL all 12 bench runs pass at both periods and seeds 1, 3 and 4 (72 runs). The messages
are those of seed 1 at 833.333 ps.

=============================== ===========================================================================================
Bench test (``+test=``)         Release 1.3's RTL
=============================== ===========================================================================================
``masked_last_pass``            ``slices 3 7 11 masked, out_ready one in four, second run: table 4 (slice 5) word 0 is
                                1500000280feed00, expected 1500fffb6b008b00``; with ``out_ready`` low for 2,500 cycles of
                                calibrate, no DONE 14,500 clk_fab cycles after the last sample
``status_owed``                 ``abort, run, abort behind held replies: 18 outbound words taken, expected 19``; two runs
                                behind held replies: one DONE, with run count 2
``status_fields``               ``REQUESTED status 3300000000000000, expected REQUESTED with state 2``; ``ABORTED status
                                3200000400000000, expected ABORTED with ... drops 2`` (the drops of later commands)
``done_order``                  ``read waiting through the last table, outbound word 780: reply 402000000000fe00, expected
                                DONE``
=============================== ===========================================================================================

1. Masked last pass. With SLICE_MASK 0x888 the last pass is all masked. The sequencer commits it, and with all nine
   tables done ends the run at the next edge, while the fit solver is still skipping the pass's three slices. The gate
   ``u_cg_fit`` then closes with the solver's registered ``pass_consumed`` high, and the sequencer, on the free-running
   clock, adds it to ``passes_consumed`` in every cycle. The next run's command clears the count, which then grows again
   before the solver's clock returns, so passes 2 and 3 of the next run start before the solver has read the sums they
   overwrite. Mend: the solver reports ``busy`` until every slice is taken or skipped and ``pass_consumed`` has fallen,
   and the sequencer ends a run only when it is not. The gate is open through calibrate, so it never closes on the
   solver's work. A first version also held the gate open on ``busy``; with the run end waiting, that term changes
   nothing (the hand-made mutant without it passed every run) and was taken out. Without the run-end wait the bench
   fails and ``a_fit_pulses_clocked`` fires. Of the other outputs of gated units into free-running logic, only the
   formatter's write enable (counted by the outbound FIFO) and ``table_done`` (counted by the sequencer) are counted, and
   both are high only in cycles in which the gate is open for the next edge. The histogram lanes' saturation flags are
   levels, ``ens_done`` and the lanes' busy flags are read only in calibrate, and every other output stays inside
   gated logic.
2. Lost status words. The formatter kept one slot for RESET, DONE and ABORTED, and a later event replaced a word still
   waiting. Mend: a run in idle waits in the decoder, with the commands behind it, from the event that owes a RESET,
   DONE or ABORTED word until the formatter has written it. An abort outside idle needs no such hold, since a run in
   progress owes nothing yet. ``a_status_kept`` fires when an event finds the slot full; with the hold removed it fires
   in ``status_owed``. The interface note's flow control states the hold.
3. Status fields. Status words were formed from the live state, flags, drop count and run count in the cycle in which
   they were written. Mend: the slot takes them at its event, and the decoder latches a status command's fields when it
   executes it, as it latches a read's value. The backpressure run's check of REQUESTED words expected, for a status
   command executed during the last table, the run count after the run; under the new rule that word carries the count
   before it, and the check now expects that.
4. Reply before DONE. The formatter's ``table_done`` for the last table reaches the sequencer, which raises ``run_done``
   two cycles later, and the formatter's slot is set one cycle after that. In between the boundary was open with
   nothing owed. Mend: the sequencer's ``done_owed`` runs from the end of the last table in the tables phase until
   DONE is raised, and keeps the boundary closed. A first version closed the boundary for one cycle after every table.
   The bench then gave ``cal_cycles 1483``, outside the specification's 1,481 to 1,482, in ``workload`` at seed 4 and
   ``abort`` at seeds 3 and 7 at 888.889 ps, because every later header left a cycle late; ``done_owed`` now looks at
   the last table alone, and those runs give 1,481.

Sign-off takes at most 12 bench runs, and release 1.3 had 12, so ``+test`` takes a list: ``reset_smp,reset_fab`` share
one run, and the four new tests another.

The constraints
---------------

5. scan_en in capture. The three sign-off modes held ``scan_en`` by case analysis, so nothing timed its fall against the
   launch pulse, and the flow's bound from ``scan_en`` into the controllers' synchronizers timed no path: its input delay
   was on scan_clk, whose exclusive group with the fast clocks removed the path before the bound applied. Capture now
   leaves ``scan_en`` free with one bound of three clk_smp periods (2499 ps) from the pin to every path's end, counted
   without clock latency; the tester's ``scan_clk`` is held at 0 there, since the free select would otherwise make it an
   input with no delay (sign-off's ``constrained`` check failed on that in a trial). The flow times ``scan_en`` against
   scan_clk alone. Three forms were tried on the trial layouts:

   - Fast clocks launched on ``scan_en`` (input delays on clk_smp and clk_fab, bound ``-from`` the clocks): the data
     reached the trees through the controllers' multiplexers, and the tree report read 351 ps at the controller, which
     the arrival of that data, not the clock, gave. With ``-through`` the pin's net, the sign-off timer crashed in its
     exception match (exit -11 in capture).
   - A second bound of half a period into the first synchronizer stages, as the integration notes had it: sign-off's
     capture setup failed by 182 ps there, at 562 ps through the same buffer tree as the SE pins, which the flow had no
     reason to shorten. The launch needs only the three-period bound, so the stages take it too.

   On the release layout (SS, extracted) the fall reaches the latest SE pin in 2037 ps of 2433 and the synchronizers in
   570 ps. The placed-design guard now reports every bound of the flow constraints and fails on one that times no path,
   and ``tests/cases/guard_unbound.sdc`` is rejected.
6. Reset pins. Their bound lacked ``-ignore_clock_latency``, so the capture register's insertion (about 299 ps) was added
   to the required time. It now counts from the pin: 100 ps of 386 at SS on the release layout.

Layout
------

The flow is the grade's, with ``ECO_TAP_PINS`` empty: the drop count's clear is in the RTL, so the hook of release 1.3
is gone. Synthesis gives 49,972 cells; 61 spare clusters (55 on clk_smp, 6 on clk_fab, 854 cells, 88.0 um2) take the
start utilization from 52.4% to 52.8%. At the tree stage the ``clk_smp`` shares are 91.8, 125.1, 44.4, 59.8 and 187.8
ps; global route is +24.6 ps after repair at the slow corner, with 3 tracks over on 3 vertical gcell edges near x = 68
um, y = 41 to 43 um, and detailed routing ends with 0 violations.

One unit gate, ``unit_gate_copy_43``, gives the gate share: 45.2 ps at sign-off, where the next is 32.7 ps. It drives
23 fF, one of its six leaf buffers standing 46 um south of it, and keeps ICGx5 although it is over the 10 fF at which a
gate takes ICGx8DC. The flow undoes that swap only where the domain's latest gate input then comes later, so that was
the case here. A trial with the
threshold at 8 fF resized 42 gates in place of 33 and left the tree stage's shares as they were (gate 44.4 ps), and was
not kept.

Results
-------

Run 20, ``make signoff SIGNOFF_ARGS="--record -j 14"`` from a clean checkout of ``6ea5cd3``:

=================================== ==========================================================================
Figure                              Release 1.4
=================================== ==========================================================================
Setup slack (SS)                    +32.9 ps func and capture, +316.0 ps shift
Hold slack                          +8.8 ps (FF), +28.5 ps (SS)
scan_en fall (capture, SS)          latest SE pin 2037 ps of 2433, synchronizers 570 ps (``make g1200-bound-report``)
Reset pins (func, SS)               100 ps of 386 (``make g1200-bound-report``)
Tree at sign-off (``clk_smp``)      controller 91.0, trunk 121.3, gate 45.2, leaves 57.0, ungated 180.3 ps;
                                    insertion 276.2, skew 42.9 ps; ``clk_fab`` insertion 208.1, skew 12.5 ps
Cells                               49,972 synthesized, 60,208 placed, 8,895.6 um2, SLVT 6.7%
Power and drop                      128.7 mW, static drop 2.36% (16.6 mV)
Bench                               ``cal_cycles`` 1,497; mutants 96.7% (control 100%); lines 100%, branches 99.8%
=================================== ==========================================================================

Left open
---------

- ``clk_smp`` trunk 121.3 ps (120) and gate 45.2 ps (35), as above.
- The flow times ``scan_en`` against scan_clk alone, so its repairs do not see the fall bound, which sign-off judges
  with 396 ps left.
- 3 tracks of global-route overflow after repair; detailed routing is clean.
- As at release 1.2: the fit squares bit 15 mutant, no double-width rule on the M6 and M7 trunks, no timing exception in
  the Liberty views, and the reply-against-abort order resting on the formatter's credit timing.
- Bench: no run checks a status word's saturation flags after its event, which needs 65,535 samples in a bin, and the
  older runs' DONE check still accepts a DONE with the state and run count of before the run's end.

Verdicts
--------

Run 20 gave ``SIGNOFF PASS interleave_cal_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record``
and the own checks passed (16 chains, four-state run, controller pulses, targets, hand-off constraints, views, pin
tables). ``signoff run signoff/interleave_cal_1200.toml --release`` on the same build gave ``SIGNOFF PASS
interleave_cal_1200: 30 passed; not applicable: frozen, antenna, levels, faults``. ``runs/signoff.csv`` holds run 20's
figures.
