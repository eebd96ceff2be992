First full pass to GDS and the first full sign-off
==================================================

The first pass from the placed three-lane design to GDS, with the clock trees, timing repair after the tree, routing on
M2 to M7, the final database and the hand-off views, took about two minutes on four threads (clock tree 50 s, routing
46 s). The whole sign-off command then ran on the result (``signoff run signoff/interleave_cal.toml``, about 35 minutes).

Clock tree
----------

The first tree missed both clock targets, at 392 ps of insertion and 80 ps of skew for clk_smp. The placer had left each
unit clock gate beside its enable logic, so the interpolation lanes' gates sat about 150 um from their registers, and the
histogram macros hung on shared leaf nets with 50 fF on them. The tree step now moves each unit gate to the middle of its
registers and gives each macro a leaf buffer of its own (BUFx12f). Against the plan's budget, at the slow corner:

========== =========== ======= ====== ======= ========== ======
Domain     Controller  Trunk   Gate   Leaves  Insertion  Skew
========== =========== ======= ====== ======= ========== ======
budget     100         120     35     70      350        80
clk_smp    70          139     28     107     310        27
clk_fab    72          --      --     140     212        12
========== =========== ======= ====== ======= ========== ======

The trunk and the leaves each miss their share, while the total is 40 ps inside the limit. The plan's fallback (moving the
capture window into the unit gates) is removed for the reason in the specification, so we kept the root gate and took the
margin as it is. ASAP7's width table on M6 and M7 allows 32 nm or 160 nm, so the router dropped the double-width rule on the
trunks, which keep double spacing only.

Timing
------

Worst slack in ps from the sign-off run, TNS 0 in every mode and corner:

======== ========= ========= ======= =======
Mode     Setup SS  Setup FF  Hold SS Hold FF
======== ========= ========= ======= =======
func     21.1      264       30.1    10.1
capture  21.1      264       30.1    10.1
shift    413       601       30.1    10.1
======== ========= ========= ======= =======

The worst setup path is logic depth in the interpolation divider, from one restoring stage's remainder to the next. An
earlier pass had shift hold at FF at -9 ps on the FIFO pointer synchronizers: the flow's constraints remove hold on the
crossings for every clock, but in shift both trees carry scan_clk. The flow now also times shift at the fast corner, so
repair sees those paths. Five inputs under case analysis had no port buffer; the flow now buffers every read input.

Sign-off
--------

Every check passes except these:

::

    OPEN  ir           0 of 2 items passed, 1339 s
            fail drop/VDD: 147.59 % (at most 3), 1.03e+03 mV at g_hist[5].u_lane.u_ram.u_macro (71.06, 29.328)
            fail drop/VSS: 145.33 % (at most 3), 1.02e+03 mV at g_hist[5].u_lane.u_ram.u_macro (71.06, 29.328)

and about fifteen rows of the open list that no longer cover a failure and must be removed, and ``record``, which needs
``runs/signoff.csv``. The drop lands on the macros: the solver puts each macro's 2 mW on a node at its centre, while the
cells' median drop is about 6%. The feed points of the configuration were written for the four-lane floorplan. Global
routing ended with 2 tracks of overflow on two M2 edges just above slice 7's macro, and detailed routing still finished
with no violation.

The project's own checks pass on this layout: all 16 chains shift (788, 787, 241 and 240 flops), each controller gives one
launch and one capture pulse per trigger in its own domain only, no control output is unknown after reset in the
four-state run, and skew, insertion, outline, start utilization (51.9%), SLVT share (6.3%), pins and cell count hold.
