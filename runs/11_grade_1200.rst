Closure of the 1.2 GHz grade
============================

Release 1.2 lays out release 1.1's sources with clk_smp at 833.333 ps, in 1.0's outline, pin table and macro places. The
released layout has +26.7 ps of setup slack at 888.889 ps, so the 55.6 ps shorter period (less 1.7 ps of uncertainty)
leaves it about 27 ps short. We first placed 1.1's netlist at the grade's clock to see which groups bind, then closed
timing by synthesis at the grade's clock and the flow's usual repair, and then planned the clock tree against the segment
budget.

First look
----------

Run A places the netlist that synthesis made for 888.889 ps (1.1's) with the grade's constraints. Run B synthesizes the
1.1 sources against the grade's constraints, so that synthesis picks each path's Vt and size for 833 ps, and places that.
Both are the placed design with ideal clocks at the slow corner (``make GRADE=1200 timing``, which prints the groups).
The final row is run D below, with its extracted parasitics.

=============================== ================== ================== =================
Group (worst setup slack, ps)   A: 1.1 netlist     B: grade synthesis D: final, routed
=============================== ================== ================== =================
interpolation divider           -12.5 (296 ends)   +18.1              +23.5
histogram increment loop        +29.8              -95.2 (4 ends)     +47.8
ensemble pass                   -7.0 (1 end)       +27.7              +41.9
fit                             +11.5              +21.3              +27.4
FIFO and reset crossings        +218.1             +238.6             +183.7
FIFO words                      +48.3              +61.4              +76.8
tap inputs                      +358.7             +358.0             +234.4
=============================== ================== ================== =================

In A, 296 endpoints of the divider's 17 restoring stages fail by up to 12.5 ps, and every stage sits within a few ps of
the worst, as the review expected. Useful skew can't close a chain of equal stages, so the divider was closed with cells.
Synthesis at the grade's clock met it at placement (B): it uses faster cells on the carry chains, for 1.8% more cells
(48,399 to 49,249) and 0.8% more area (11,297 to 11,383 um2 by its own count). B's four failing endpoints are the
saturation flag and write data of histogram lane 3, where a full adder drives 7.6 fF with a 252 ps slew. Timing repair at
the tree stage mends them, as it does every other failing path, and no later stage needed more than that.

Run A was also taken to the end of the flow. Its repair closed too (+23.7 ps at global route, the flow's own figure), but
with 59,007 cells and 8.7% SLVT against B's 57,489 cells and 7.3%, so the grade is built from its own synthesis.

Clock tree
----------

With 1.0's tree settings, B's tree misses the trunk, leaf and ungated shares, as 1.0's does. The tree report shows why.

- The clk_smp controller stands beside its pin in the die's south-west corner, so the trunk crosses the whole die to the
  farthest unit gate (143 ps).
- A unit's registers spread widely (interpolation lane 1 from x = 30 to 135 um), so a single gate in their middle drives
  three levels of buffers below it (leaves 108 ps). The tree then balances every register to about 300 ps, so the few
  ungated registers also see 230 ps after the controller.

We added three settings to the tree stage, all off for 1.0 and 1.1 (``flow/config.mk``), and tried them at the tree stage
of B's placement.

- ``UNIT_GATE_SINKS`` copies each unit gate until no copy clocks more registers than that. Each copy takes one compact
  group, cut by halves along its longer side, and sits in its middle, with the gate's own enable and test enable.
- ``UNIT_GATE_CELL`` sizes every unit gate and copy.
- ``CLOCK_CONTROLLER_CENTRE`` and ``CLOCK_CONTROLLER_SHARE`` move a domain's controller that share of the way from its
  pin's corner toward the middle of its clock pins.

Segments of clk_smp at the tree stage, slow corner, in ps (budget 100, 120, 35, 70, 190 and 350). Slack is the flow's
after repair at that stage.

===== ====================================================== ========== ===== ==== ====== ======= ========= ==== =====
Run   Settings                                               Controller Trunk Gate Leaves Ungated Insertion Skew Slack
===== ====================================================== ========== ===== ==== ====== ======= ========= ==== =====
B     1.0's settings                                         72.2       143.2 21.2 107.7  230.6   313.0     27.2 18.2
C1    controller to the middle                               115.4      111.1 24.8 114.1  191.6   320.0     24.7 23.7
C2    as C1, clusters of 12 in 20 um                         118.1      88.4  30.2 119.9  187.1   332.0     41.2 19.7
C3    as C1, clusters of 32 in 40 um                         117.8      121.8 24.4 111.4  200.6   332.8     26.4 20.2
C4    clusters of 32 in 60 um                                71.8       150.7 24.6 108.5  230.8   317.0     25.2 18.5
C5    controller to the middle, gates copied to 128          119.3      114.2 39.0 95.1   179.7   323.3     38.3 21.0
C6    gates copied to 128                                    72.0       149.1 38.8 96.7   215.0   306.1     35.7 17.9
C7    share 0.6, copies to 128, ICGx4                        102.3      125.6 41.7 80.8   193.1   299.8     32.4 21.8
C8    share 0.6, copies to 64, ICGx4                         102.9      143.6 37.8 84.5   197.8   310.1     35.9 19.9
C9    share 0.75, copies to 128, ICGx4, clusters of 16       105.8      137.2 34.9 78.1   198.6   312.7     26.8 18.2
C10   share 0.6, copies to 128, ICGx2                        103.1      115.2 39.1 96.3   194.7   303.8     34.9 20.0
C11   share 0.5, copies to 96, ICGx4                         116.5      120.3 36.9 80.9   191.0   317.0     42.5 19.1
D     share 0.65, copies to 128, ICGx5                       105.4      119.2 36.5 77.1   186.2   299.5     35.0 19.3
C12   share 0.55, copies to 128, ICGx5                       121.8      121.3 36.5 77.1   189.3   317.6     34.6 20.3
C13   share 0.65, copies to 100, ICGx5                       102.6      119.4 42.5 81.4   180.2   302.5     40.5 20.8
===== ====================================================== ========== ===== ==== ====== ======= ========= ==== =====

Moving the controller alone (C1) traded trunk for controller, since the clock must still cross the die from the corner
pin. Smaller clusters (C2, C3) made the leaves slower, because the branches below the gates were no more local. Copying
the gates (C5, C6) took the leaves from 108 to 95 ps. With the controller part of the way out and the copies sized up
(C7, D), the trunk and ungated shares fit. The controller's own delay moved by up to 15 ps between shares 0.5, 0.55 and
0.6, because the tree builder buffers the wire from the pin differently each time, so we took D, the best of the runs,
rather than a trend. D's 87 copies add 87 gates to the 17 of the RTL.

D's tree at sign-off (``make own-checks``, extracted parasitics, slow corner): controller 104.2 ps, trunk 115.5, gate
36.5, leaves 76.1, ungated 185.1, insertion 297.7, skew 39.7. Three shares are still over.

- Controller, 4.2 ps over. The pin sits in the corner and the controller 0.65 of the way to the middle, so the root wire
  is about 100 um long, with two buffers on it.
- Gate, 1.5 ps over, at the most heavily loaded copy.
- Leaves, 6.1 ps over. The copies nearest the controller have the shortest trunk, and the tree builder puts the delay
  that balances them below the gate rather than above it. A macro's clock pins also hang one buffer below the nearest
  register leaf.

No useful skew was used. The tree builder reported no skew on purpose, and the repair after it left every segment within
1.3 ps of the tree as built. The divider's stages are all closed by cells (row "interpolation divider" above).

Sign-off
--------

Run B went to sign-off unchanged (``signoff run`` on its layout): every check passed but ``record``, which had no row for
the grade yet. Run D is the grade's layout, built by ``make g1200-release`` from the committed settings, and judged by
the sign-off command and ``make g1200-own-checks``. The release run (run 16, ``make signoff`` from a clean checkout of
``11b9a17``) rebuilt the same layout and gave SIGNOFF PASS with D's figures below, recorded in ``runs/signoff.csv``.

============================ =============== =============== =============== ========================================
Figure                       1.1 at 888.9 ps B at 833.3 ps   D at 833.3 ps   Source
============================ =============== =============== =============== ========================================
Setup slack (SS)             +26.7 ps        +27.0 ps        +28.5 ps        sign-off ``slack``
Hold slack (FF)              +9.9 ps         +10.1 ps        +9.7 ps         sign-off ``slack``
TNS                          0               0               0               sign-off ``slack``
Global-route overflow        0               0               0               router log
Router violations, DRC       0, 0            0, 0            0, 0            detailed route, sign-off ``drc``
Synthesized cells            48,194          49,236          49,236          sign-off ``size``
Placed cells                 57,230          57,489          57,882          sign-off ``placement``
Cell area                    8,582 um2       8,630 um2       8,709 um2       sign-off ``placement``
SLVT share                   6.7%            7.3%            8.6%            flow's final report, ``make own-checks``
Start utilization            51.9%           --              52.3%           ``make own-checks``
Power (workload, TT)         121.3 mW        127.5 mW        127.9 mW        sign-off ``power``
Static IR drop               2.26%           2.37%           2.37%           sign-off ``ir``
clk_smp insertion, skew      306.8, 31.2 ps  --              297.7, 39.7 ps  ``make own-checks``
``cal_cycles``               1,481           1,497           1,497           sign-off ``bench``
============================ =============== =============== =============== ========================================

Against 1.1, the grade costs 2.2% more synthesized cells, 1.1% more placed cells, 1.5% more cell area, 1.9 points of SLVT
share, 5.5% more workload power (at the faster clock) and 0.11 points of static drop, with the same chip feed. Its
start utilization stays inside the band of 51 to 53%. The 1.1 column is run 12 of the run table, and columns B and D are
runs 14 and 15.

Not tried: a larger clock gate (ICGx6p67DC or ICGx8DC), a buffer on the root wire by hand, and moving the balancing
delay above the gates after the tree is built. Each would take the three remaining shares a few ps nearer their budget.

Checks that carried 1.0's period
--------------------------------

Each check that held a 1.0 figure now takes the configuration, design description and periods of the build it judges
from make. Before the grade's layout existed, each was run once on grade inputs with 1.1's figures in place, and each
failed, as it must. The grade's stand-in constraints were 1.0's hand-off SDCs with the bounds, period and uncertainty set
to the grade's.

============================ ========================================================== ======================================
Check                        Run with 1.1's figures in place                            Result
============================ ========================================================== ======================================
pin table                    the grade's table judged with 1.0's configuration          FAIL clk_smp: 833.333 ps, the
                                                                                        configuration gives 888.889 ps
pin table, grade             a table written with 1.0's configuration, as the grade's   FAIL clk_smp budget, FAIL every clock
                                                                                        period equals the base table's
exception table              the grade's column against 1.0's hand-off SDCs             38 differences (444 against 416 ps,
                                                                                        888 against 833 ps)
hand-off SDC                 the grade's configuration and design against 1.0's SDCs    FAIL clk_smp period 888.889, not
                                                                                        833.333; uncertainty 26.667, not 25
hand-off SDC                 the grade's configuration with 1.0's design description    FAIL the two clk_smp periods differ
controller simulation        1.1's bench (888.889 ps) with the grade's description      FAIL launch and capture 889 ps apart,
                                                                                        not one period (833.333)
four-state outputs           1.1's bench with the grade's description                   FAIL no clk_smp or clk_fab period in
                                                                                        the simulation log
============================ ========================================================== ======================================

The same checks passed on 1.0's and 1.1's layouts with their own configurations, and on the stand-in grade SDCs with the
grade's. The grade's permanent bad cases (``pin-table-grade-bad``, ``exceptions_bad``, ``handoff_sdc_bad``) run in
``make g1200-own-checks``. The target check holds no figure that follows the period, so it has no such run.
