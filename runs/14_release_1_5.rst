Release 1.5: the DONE hold in every phase and the clk_smp gate share, in metal on release 1.4
============================================================================================

Release 1.5 is release 1.4's layout changed in metal alone. The RTL and bench changes are ``eco/release_1_5.patch``,
applied after the patches of releases 1.1, 1.3 and 1.4 (``make r15-src``). Release 1.4 is built from its sources by the
grade's flow as before (``make g1200-release``) and is the base; the change is mapped onto its spare cells, one unit gate
hands three leaf buffers to other copies of itself, two spare buffers lengthen the scan hops that this brings under the
hold margin, and the final stage, GDS and views come from the grade's rules in ``build/r15`` (``make r15-release``).
Sign-off is ``signoff/interleave_cal_r15.toml``, with the base as the ``[frozen]`` start.

A new layout was not taken. The 1.5 sources synthesize to 49,525 cells against 1.4's 49,972 (the one changed term moves
the mapping far beyond it), so a new placement and tree would have given every share of the clock plan anew, where the
release must keep controller, trunk, leaves and ungated no worse than 1.4's.

The fault
---------

Release 1.4 raised ``done_owed`` only in the tables phase. A run whose last passes hold only masked slices still runs
those passes, 64 reads at one every four cycles, their drain and commit, after the formatter has sent the last table, so
the boundary was open with nothing owed until the run ended, and a read or status command in that window replied before
DONE. ``done_owed`` now takes ``unmasked_count != 0`` in place of the phase, so the end of the last table holds the
boundary in every phase of calibrate; a run with every slice masked sends no table and holds nothing. ``cal_cycles`` is
unchanged.

The new bench test ``done_masked`` (in the last bench entry, with ``masked_last_pass``, ``status_owed``,
``status_fields`` and ``done_order``) runs masks 0xCCC, 0xDFC, 0xEDC and 0x888, each with a read of STATUS and a status
command 0, 20, 40 and 60 clk_fab cycles after the last residual word (0, 4, 8 and 12 for 0x888), and checks the order
(tables, DONE, reply), DONE's fields and the reply's fields at its execution.

=================== ============ ======= =====================================================================
RTL                 Period (ns)  Seeds   Result of ``done_masked``
=================== ============ ======= =====================================================================
release 1.4         0.888889     1, 3, 4 fail, 30 checks each: ``mask ccc, read 0 cycles after the last table:
                                         reply 4030000000000003 taken 12 clk_fab cycles after the last residual
                                         word, ahead of DONE at 278``
release 1.4         0.833333     1, 3, 4 fail, 24 checks each (0x888 cannot show it there: both RTLs hold the
                                         reply behind DONE at that period)
release 1.5         both         1, 3, 4 pass
=================== ============ ======= =====================================================================

All 12 bench entries pass on release 1.5's RTL at both periods at seed 1, and the last entry at seeds 3 and 4. A
hand-made mutant with the fields taken at the reply's send in place of its execution fails 28 checks, so the content
check can fail too. ``make r15-mutants`` restores release 1.4's term (``tests/cases/done_owed_release_1_4.sed``) and
requires ``done_masked`` to fail, beside the drop count's mutants; in CI it fails with ``mask ccc, read 0 cycles after
the last table: reply 4030000000000003 taken 11 clk_fab cycles after the last residual word, ahead of DONE at 249``.

The change in metal
-------------------

The base synthesis builds the complement of ``(state == STATE_CALIBRATE) & (phase == PHASE_TABLES)`` in one OR4
(``_081099_``), whose A input is the complement of the state term and whose other three give the complement of the
phase term; its output has one load. ``scripts/done_owed_edits.py`` finds the net by its values under random simulation
(2^18 patterns), moves the OR4's B, C and D inputs to ``unmasked_count == 0``, built from two NAND2 and one NOR2 of spare
cluster 30 (3.1 um away) on the count's QN outputs, and checks under the same simulation that the edited base synthesis
equals the 1.5 synthesis at every register input and output: 122 differ before the edits, none after. With the B input
alone moved, in a scratch copy of the script, 69 still differed and it failed. Sign-off's equivalence against the 1.5
synthesis is the proof.

The gate share
--------------

``unit_gate_copy_43`` gave 45.2 ps of the 35 ps share: an ICGx5 driving 24.2 fF, its group of registers reaching the
south pins 47 um away. ``flow/eco_clock_edits.tcl`` reads the base's extracted parasitics, and each gate over the share
hands every leaf buffer farther than 12 um from it to a copy of the same gate (same enable, same test enable ahead of its
repair buffers) whose gated clock comes within 10 ps of its own, choosing the copy whose net has a pin nearest the leaf.
For copy 43 those are the two ICGx8DC copies, ``unit_gate_copy_49`` and ``unit_gate_branch_3``, 4.6 ps earlier. The
copy's net is routed again only where one of its pins is less than half as far from the leaf as its output, so
``unit_gate_branch_3`` keeps its wiring and gains a branch.

Four trials, each through the change, final stage and own timing on the extracted parasitics (the sign-off command's
slacks are about 3 ps above these for setup):

=========================== ========== ========== ========= ======= ====== ===============
Leaves moved                Gate share Copy 43    Leaves    Setup   Hold   Note
=========================== ========== ========== ========= ======= ====== ===============
none (release 1.4)          45.2       24.2 fF    57.0      30.0    9.3
the one 47 um south         39.5       17.9 fF    57.0      30.0    5.6    hold at a copy 49 leaf
over 20 um (2), all rerouted 35.5      12.3 fF    57.0      22.3    5.6
over 20 um, branch kept     35.5       12.3 fF    57.0      23.7    5.6
over 12 um (3), branch kept 32.7       8.2 fF     57.0      21.6    5.4    kept
over 10 um (4)              32.7       6.4 fF     64.6      21.6    -5.8
all six, copy 43 left open  32.7       none       68.6      21.8    -10.0
=========================== ========== ========== ========= ======= ====== ===============

Times in ps at the slow corner (hold at the fast corner). The setup loss is the launch of ``g_interp[2].u_lane.error_sum``
under ``unit_gate_branch_3``, whose gated clock comes later with the larger load; the hold loss is at a leaf of copy 49.
Controller, trunk and ungated shares stay at 91.0, 121.3 and 180.3 ps in every trial, since no trunk net changes. The
last two trials load copy 49 with leaves 15 to 25 um from its net, so the leaves share grows past 57.0 ps and hold fails;
they were not kept.

Hold on the scan hops
---------------------

The sign-off command on the change as far as the leaf moves (run 21) read hold at FF as +1.6 ps on the scan hop from
``g_interp[2].u_lane.bin_hits[22]`` (a leaf of copy 43, whose clock now comes 13 ps earlier) to ``bin_hits[18]`` (on the
moved south leaf, now under copy 49 and later); release 1.4 had +8.8 ps. The own timing read +5.4 ps there, and +5.6 ps
on a second hop into ``error_word[10]``. So the change now runs in two passes: the first applies the DONE hold and the
leaf moves and routes them in ``build/r15/pass1``; ``flow/eco_hold_edits.tcl`` extracts that layout, times it at the
fast corner in functional mode, and gives every scan hop (an SI pin) under 8 ps the nearest free spare buffer ahead of
its pin; the second pass applies all three edit lists to the base. Shift runs at 10 ns, so the buffers cost no setup
that matters. An endpoint under the margin that is not an SI pin stops the step; in a first version that timed the
in-session extraction without writing and reading it back, as the hand-off views do, 33 macro pins read negative and the
step failed on them, as it should. Spares ``spare_19_buf_0`` (5.1 um away) and ``spare_6_buf_0`` (9.7 um) take the two
hops; the own timing then reads +8.8 ps at FF (release 1.4: +9.3 ps), and the tree's shares are unchanged.

Results
-------

Run 21 is the sign-off command on the main checkout's build with the DONE hold and the leaf moves alone; run 22 the same
with the hold buffers; run 23 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` from a clean checkout of ``eac8076``,
which built release 1.4's layout and release 1.5 on it.

=================================== ==================================== ====================================
Figure                              Run 21 (leaf moves)                  Run 22 (with the hold buffers)
=================================== ==================================== ====================================
Setup slack (SS)                    +24.8 ps func and capture,           +24.7 ps func and capture,
                                    +316.0 ps shift                      +316.0 ps shift
Hold slack                          +1.6 ps (FF), +28.5 ps (SS)          +8.0 ps (FF), +28.5 ps (SS)
Worst hold endpoint (FF)            ``bin_hits[18]/SI`` in lane 2        ``g_hist[9].u_lane.read_data[41]/SI``
Nets rerouted                       15                                   21
=================================== ==================================== ====================================

Both: no cell added, removed, resized or moved. The setup path is ``error_sum[0]`` to ``error_sum[23]`` in lane 2.

=================================== ==========================================================================
Figure                              Release 1.5 (run 22)
=================================== ==========================================================================
Tree at sign-off (``clk_smp``)      controller 91.0, trunk 121.3, gate 32.7, leaves 57.0, ungated 180.3 ps;
                                    insertion 276.2, skew 42.9 ps; ``clk_fab`` insertion 208.1, skew 12.5 ps
Tree, fast corner                   controller 59.3, trunk 85.5, gate 18.9, leaves 38.5, ungated 123.6 ps
                                    (release 1.4: 59.3, 85.5, 25.0, 35.4, 123.6)
Cells                               49,525 synthesized (the base's 49,972), 60,208 placed, 8,895.6 um2, SLVT 6.7%
Power and drop                      128.7 mW, static drop 2.36% (16.6 mV)
Bench                               ``cal_cycles`` 1,497; mutants 96.7% (control 100%); lines 100%, branches 99.8%
=================================== ==========================================================================

Run 21 failed the record, which had no row for ``interleave_cal_r15``, and the frozen clock tree, which named the three
moved buffers before they were excepted with their reason. Run 22 passed every check but the record. The own checks
passed on both builds (16 chains, four-state run, controller pulses, targets, hand-off constraints, views, pin tables).

Left open
---------

- ``clk_smp`` trunk 121.3 ps (120), as in release 1.4.
- Setup is +24.7 ps against release 1.4's +32.9 ps, from the later launch under ``unit_gate_branch_3``, and hold at FF
  +8.0 ps against +8.8 ps.
- The leaf-move rule chooses the copy whose net passes nearest each leaf. Two hand-written choices were tried after the
  release run, each through both passes, final stage and own timing: ``clkbuf_leaf_0`` and ``clkbuf_leaf_1`` both on
  copy 49 gave setup +30.0 ps (own timing, as release 1.4), but leaves 57.6 ps and skew 49.5 ps; ``clkbuf_leaf_1`` alone
  on copy 49 gave +23.7 ps. Neither was kept, since the first makes the leaves share worse than release 1.4's.
- The flow times ``scan_en`` against scan_clk alone, so its repairs do not see the fall bound, which sign-off judges.
- 3 tracks of global-route overflow in the base's repaired global route; detailed routing is clean.
- As at release 1.2: the fit squares bit 15 mutant, no double-width rule on the M6 and M7 trunks, no timing exception in
  the Liberty views, and the reply-against-abort order resting on the formatter's credit timing.
- Bench: no run checks a status word's saturation flags after its event, and the older runs' DONE check still accepts a
  DONE with the state and run count of before the run's end.

Verdicts
--------

Run 23 gave ``SIGNOFF PASS interleave_cal_r15: 30 passed; not applicable: antenna, levels, faults, record`` in 42 min,
and the own checks passed (all 16 chains shift, every target holds). Its DEF equals run 22's. ``signoff run
signoff/interleave_cal_r15.toml --release`` on the same build gave ``SIGNOFF PASS interleave_cal_r15: 31 passed; not applicable: antenna, levels, faults``. ``runs/signoff.csv`` holds run 23's
figures.

