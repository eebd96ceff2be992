Runs
====

One row per run that decided something. Slacks are the worst over modes at the slow corner for setup and over both corners
for hold, in ps. Area is the standard-cell area with scan flops, clock tree and repair buffers (um2).

=== ======================================= ============ ====== ====== ====== ========= ===== ========= ================
Run Record                                  Stage        WNS    TNS    Hold   Overflow  DRC   Area      Cells
=== ======================================= ============ ====== ====== ====== ========= ===== ========= ================
1   01_first_synthesis (4 lanes)            synthesis    4      0      --     --        --    12,004    52,968
2   01_first_synthesis (3 lanes)            synthesis    5      0      --     --        --    11,301    48,521
3   02_first_placement (4 lanes)            placement    -7.6   -7.6   -6.7   --        --    8,676     52,968
4   04_first_full_pass, first tree          clock tree   4.1    0      -25.6  --        --    --        --
5   04_first_full_pass (3 lanes)            sign-off     21.1   0      10.1   2         0     8,588     57,274
6   06_sign_off, make signoff               sign-off     27.5   0      10.5   3         0     8,582     57,221
7   07_route_overflow                       layout only  26.7   0      9.9    0         0     8,582     57,230
8   08_mutant_survivors                     bench        --     --     --     --        --    --        --
9   09_release, make signoff                sign-off     26.7   0      9.9    0         0     8,582     57,230
10  09_release, release ac849ff             sign-off     26.7   0      9.9    0         0     8,582     57,230
11  10_release_1_1, 1.1 at a868d8a          sign-off     26.7   0      9.9    0         0     8,582     57,230
12  10_release_1_1, release 3a5fc36         sign-off     26.7   0      9.9    0         0     8,582     57,230
13  11_grade_1200, A: 1.1 netlist           placement    -12.5  -1,201 -6.7   --        --    --        --
14  11_grade_1200, B: grade synthesis       sign-off     27.0   0      10.1   0         0     8,630     57,489
15  11_grade_1200, D: planned tree          sign-off     28.5   0      9.7    0         0     8,709     57,882
16  11_grade_1200, release 11b9a17          sign-off     28.5   0      9.7    0         0     8,709     57,882
17  12_release_1_3, trial of the base       sign-off     25.3   0      9.2    1         0     8,843     59,148
18  12_release_1_3, release 371cb3a         sign-off     25.3   0      9.2    1         0     8,843     59,148
19  13_release_1_4, trial                   sign-off     -181.9 -363.8 8.8    3         0     8,896     60,208
20  13_release_1_4, release 6ea5cd3         sign-off     32.9   0      8.8    3         0     8,896     60,208
21  14_release_1_5, leaf moves              sign-off     24.8   0      1.6    3         0     8,896     60,208
22  14_release_1_5, hold buffers            sign-off     24.7   0      8.0    3         0     8,896     60,208
23  14_release_1_5, release eac8076         sign-off     24.7   0      8.0    3         0     8,896     60,208
=== ======================================= ============ ====== ====== ====== ========= ===== ========= ================

Synthesis slack is the synthesis tool's estimate with a layout model. Run 4 is the tree before timing repair; hold was then
repaired. The figures of runs 5 and 6 are the sign-off command's, except overflow, which is the router's. Run 6 is the rebuild
from a clean tree by ``make signoff`` after the supply grid changed, recorded in ``runs/signoff.csv``. Run 7 is the layout
after the strap and placement fix, judged by the sign-off command's layout and timing checks alone. Runs 9 and 10 are
``make signoff`` from clean checkouts of ``f6ef25c`` and of the release ``ac849ff``, with the same figures, recorded in
``runs/signoff.csv``, and ``--release`` on each build. Runs 11 and 12 are ``make signoff``
from clean checkouts of ``a868d8a`` and of the release ``3a5fc36``, each building 1.0 and then 1.1 on its database. Their
rows give the 1.1 layout, whose slack and cell count equal 1.0's. Their overflow is that of 1.0's global route, since the
ECO's incremental route reports none. Run 12 is recorded in
``runs/signoff.csv`` for both, with ``--release`` on its build.

Runs 13 to 16 are at the 1.2 GHz grade's clk_smp period of 833.333 ps; the rest are at 888.889 ps. Run 13 places 1.1's
netlist with the grade's constraints, with ideal clocks. Runs 14 and 15 are the sign-off command on the grade's layouts
built while the tree settings were chosen: 14 with 1.0's tree settings, 15 with the committed ones, which rebuild the
same DEF. Both passed every check but the record, which had no row for the grade yet. Run 16 is ``make signoff
SIGNOFF_ARGS="--record -j 10"`` from a clean checkout of the release ``11b9a17``, which built 1.0, 1.1 and the grade and
gave SIGNOFF PASS for each (29, 30 and 29 passed). Its row gives the grade; 1.0 and 1.1 had run 12's figures to the last
digit. All three are recorded in ``runs/signoff.csv``, with ``--release`` on its build.

Runs 17 and 18 are at 833.333 ps with spare cells in the grade's base. Run 17 is the sign-off command on the base and on
release 1.3 built on it, in the main checkout, before the slack goals of 1.3 were set from it: both passed every check
but 1.3's record, which had no row yet. Run 18 is ``make signoff SIGNOFF_ARGS="--record -j 14"`` from a clean checkout
of the release ``371cb3a``, which built 1.0, 1.1, the base and 1.3 on the base's database, with ``--release`` on its
build. Its row gives release 1.3, whose slack and cells equal the base's. The overflow is the base's repaired global
route; detailed routing is clean.

Runs 19 and 20 are release 1.4 at 833.333 ps. Run 19 is the sign-off command on the layout of the main checkout: every check
passed but capture setup, which missed the half-period bound into the controllers' synchronizers by 182 ps (two endpoints),
and the record, which had 1.3's rows. With one three-period bound from ``scan_en``, ``--only slack`` on the same layout
passed at +32.9 ps. Run 20 is ``make signoff SIGNOFF_ARGS="--record -j 14"`` from a clean checkout of the release
``6ea5cd3``, whose DEF equals run 19's but for its header, with ``--release`` on its build. The overflow is 3 tracks on 3 gcell
edges of the repaired global route; detailed routing is clean.

Runs 21 to 23 are release 1.5 at 833.333 ps, release 1.4's layout changed in metal alone. Runs 21 and 22 are the sign-off
command on the main checkout's build: 21 with the DONE hold and the leaf moves alone, which passed every check but the
record (no row for ``interleave_cal_r15``) and the frozen clock tree (the three moved leaf buffers, excepted after it),
and read +1.6 ps of hold on one scan hop; 22 with the two hold buffers, which passed every check but the record. Run 23 is
``make signoff SIGNOFF_ARGS="--record -j 12"`` from a clean checkout of ``eac8076``, which built release 1.4's layout and
release 1.5 on it, with ``--release`` on its build. The overflow is the base's repaired global route; the change's own
routing and detailed routing are clean.
