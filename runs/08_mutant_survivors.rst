Mutant survivors of three draws
===============================

The default draw left four survivors and met the bar of 85% exactly, so an RTL edit that moved the draw could tip it. Two
more draws (seeds 2 and 3) passed but left five and eight survivors::

    survivor 2 (all): rtl/sequencer.sv:273: 'settle_left != 3'd0' stuck at 1, in the logic of u_seq.settle_left
    survivor 18 (all): rtl/synchronizer.sv:21: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of
        u_fifo_in.u_sync_rd_gray.data_out
    survivor 16 (all): rtl/link_inbound.sv:33: bit 0 of a constant inverted in 'fifo_wr_free > FREE_WIDTH'(2)', in the
        logic of u_link_in.in_ready

All three change only timing or buffer depth at the ports, and the bench held timing to the limit of 1,700 cycles alone.
The stuck settle counter wraps from 0 to 7 while the lanes are still busy, so each pass commits only when the counter
comes round to 0 again, two cycles late. The synchronizer cut to one stage raises ``in_ready`` one clk_fab edge early, and
the inverted constant drops ``in_ready`` one word early.

Fixes, in the bench and the documents, with the RTL unchanged:

- The specification's calibration time section now gives the clk_smp cycle budget of a run to the cycle (a pass takes
  283 cycles, the settle length is six cycles and sits under the lanes' 28-cycle drain) and derives ``cal_cycles`` as
  1,481 or 1,482 with every slice unmasked. The workload and abort runs check that range. The stuck counter gives 1,489::

      BENCH FAIL at 5139.116 ns: cal_cycles 1489 outside the cycle budget of 1481 to 1482

- The interface note gives the inbound flow control: eight FIFO words, ``in_ready`` high above two free, 25 reads taken
  behind held replies when beats come one every third cycle, and the earliest and latest clk_fab edge of the ``in_ready``
  rise after the corrector takes one held word. The commands run releases 24 held words one at a time and checks both
  bounds and the count::

      BENCH FAIL at 2938.116 ns: release 0: word taken at 2929116 ps, in_ready rose at 2932116 ps, bounds 2933116 to
          2935116 ps
      BENCH FAIL at 2928.116 ns: held replies: the inbound link took 24 reads, expected 25

- A new case, ``clamp_boundary``, puts the interpolation divider exactly on its clamp (error 32768, sent as 32767) and one
  step below it (32672), in the patterns run.

========================== ============================== ==============================
Draw                       Before                         After
========================== ============================== ==============================
default, all               26 of 30 (87%), bar 85%        28 of 30 (93%)
default, control           20 of 20 (100%), bar 70%       20 of 20 (100%)
seed 2, all                28 of 30 (93%)                 29 of 30 (97%)
seed 2, control            17 of 20 (85%)                 17 of 20 (85%)
seed 3, all                27 of 30 (90%)                 27 of 30 (90%)
seed 3, control            15 of 20 (75%)                 15 of 20 (75%)
bench                      12 of 12 runs, 6.9 s           12 of 12 runs, 7.7 s
coverage                   lines 99.8%, branches 99.8%    lines 100%, branches 99.75%
========================== ============================== ==============================

Survivors that remain, none of which changes an output that the interface defines:

- ``u_cg_fit`` enable stuck at 1 (default), and the same gate's enable term stuck at 1 (seed 2, control). With the gate
  always open the formatter's credit count no longer sits at one after a write while the gate is closed, so a reply that
  meets exactly one free outbound word after an idle spell leaves one clk_smp cycle earlier. In the commands run this
  happened once, and nothing else at the ports changed. The interface fixes no cycle for a reply, so the gate can only be
  held by an assertion on the gated clock. Sign-off's mutant build reads the RTL without assertions, so such an assertion
  would not count there.
- ``fit_solver.sv`` square bit 15 stuck at 0 (default): the register holds (x + 4) squared for x = b - 128 of the word
  just read, at most 131 x 131 = 17,161 after word 63 and at most 128 x 128 = 16,384 where it is used, both below
  32,768. Every bin stream starts at word 0, where the squares are reloaded, so bit 15 is never 1.
- ``hist_ram.sv`` write clock inverted for slice 6 (seed 2): every write lands half a cycle early. A read of the word
  written at the same edge is suppressed and forwarded in both, and the drain timer keeps the lane clocked until its last
  write, so no read sees a different word.
- ``fit_solver.sv`` gain sign register loaded at step 6 of any state (seed 2): it is read only at step 20 of a slice, and
  the last load before that is the slice's own step 6.
- ``hist_lane.sv`` read request set by reset in slice 6 (seed 2): the extra read lands in a data register that every
  user reloads before it reads, and no write is pending at that edge.
- Interpolation lane 2's busy flag stuck at 0 (seed 3): the three lanes run in lockstep, so the other two flags give the
  same OR.
- The sequencer's state decode stuck for ``pass_commit`` (seed 3): it adds commits only in clear after an abort in a
  pass drain, and the fit solver clears its pass count at the next bin stream.
- The divider's clamp test with divisor bit 2 stuck at 1 (seed 3): for a remainder of the divisor to three above it the
  restoring steps without the clamp also fit at every step, and the remainder stays below 2^20, so the quotient is again
  32767. The new case runs both sides of the boundary and passes with this mutant too.
- ``combine_absolute`` stuck at 1 in the hold condition (seed 3): with no operation selected the add is of zero.
- ``write_en`` of slice 8 stuck at 1 (seed 3): the last word is written again with its own data, and reads of it are
  forwarded from the same data.
- ``pass_rd_en`` stuck at 1 and inverted for slices 10 and 9 (seed 3): the pass word address holds for four cycles, so
  the extra or shifted reads still leave the requested word in the data register at the lane's fetch.
- Read pending stuck at 1 in slice 11 (seed 3): the data register reloads the macro's last read word, which no user
  reads in that cycle.

The coverage figures before are those of the earlier record and were not run again first. The one branch not reached is
the else arm of the solver's lane index guard (fit_solver.sv line 183), which only a power-up code can take.

The fit clock gate now has an assertion in the RTL (``a_fit_clock_idle`` in the top), which every bench run checks:
the gated clock of the solver and formatter must not pulse while they have no work, that is outside calibration, with no
status word waiting, no reply and no write. With the gate's enable tied to 1 in a scratch copy, all twelve runs of
``signoff run --only bench`` failed on it::

    fail run/test=workload: %Error: interleave_cal.sv:425: Assertion failed in interleave_cal_tb.dut.a_fit_clock_idle

Sign-off's mutant build reads the RTL without assertions, so the mutant still counts as a survivor there. No proof was run
on the survivors listed above; the reasons are from reading the RTL and, for the clamp boundary, from simulation. The
scores come from ``signoff run --only mutants`` with the default draw and ``--seed 2`` and ``--seed 3``, before and after
the bench change.

The ``u_cg_fit`` survivor is now caught at the ports. The reply's own clk_fab edge on ``out_valid`` never moves, since a
reply that meets one free outbound word has 15 words ahead of it. What moves is its order against an abort. The reply to
a read taken one clk_fab edge before an abort, in accumulate with 16 words waiting on a stalled outbound link, is issued
one clk_smp cycle late by the correct design, because the formatter's first cycle after its clock stopped only retires
the credit of its last write. The abort acts in that cycle and the ABORTED word leaves first, unless two clk_smp edges
fall between the two commands' inbound FIFO writes. With the gate held open the reply is issued at once and always
leaves first. The interface note's flow control now gives the order with 15, 16 and 17 words waiting, and the abort run
checks it in eight trials with 16 waiting (six clear of near edges with the run's seed) and one each with 15 and 17.
With the enable tied to 1 and the assertion removed in a scratch copy, the abort run failed in all eight trials with 16
waiting::

    fail run/test=abort: BENCH FAIL at 27294.616 ns: reply against abort 0: 16 waiting, 1 clk_smp edges from
        27233116 to 27234116 ps, the reply went first

========================== ============================== ==============================
Draw                       Before                         After
========================== ============================== ==============================
default, all               28 of 30 (93%)                 29 of 30 (97%)
default, control           20 of 20 (100%)                20 of 20 (100%)
seed 2, all                29 of 30 (97%)                 29 of 30 (97%)
seed 2, control            17 of 20 (85%)                 18 of 20 (90%)
abort run                  0.27 s                         0.39 s
bench                      12 of 12 runs, 8.1 s           12 of 12 runs, 9.9 s
========================== ============================== ==============================

The figures before are those of the table above, except the times, which come from a bench run without this change.
The one survivor left in the default draw is the solver's square bit 15. In the seed 2 draw the abort run now also
catches the gate's enable term stuck at 1. Seed 3, run again after the change, gives 27 of 30 and 15 of 20 with the
same eight survivors as listed above. The bench time is sign-off's simulation total, and
most of its change is run-to-run variation outside the abort run.
