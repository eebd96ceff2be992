Static drop at the macro row
============================

The first full sign-off failed static drop by a factor of fifty::

    fail drop/VDD: 147.59 % (at most 3), 1.03e+03 mV at g_hist[5].u_lane.u_ram.u_macro (71.06, 29.328)
    fail drop/VSS: 145.33 % (at most 3), 1.02e+03 mV at g_hist[5].u_lane.u_ram.u_macro (71.06, 29.328)

The macros were connected: each histogram macro's 18 VDD and 19 VSS bars on M4 met three M5 straps of the macro grid
with 54 cuts on VDD, and those straps met the M6 straps above. Two things together gave the drop.

- Sign-off judges each histogram macro at 8.1 mW, the kit Liberty's own 6.1 mW plus the specification's 2.0 mW, so 97 of
  the 121 mW of the workload sit in the macro row, about 11.6 mA a macro.
- The only path to the row was two thin M6 straps per macro running along it. The core's M5 straps stop at the row, and
  the M6 strap over its lower edge got no vias there. At about 1.3 ohm per um of M6 that gives about 1 V. The feed points
  of the configuration sat on M6 straps 43 um apart, written for the four-lane floorplan.

Fix: M6 straps every 5.4 um instead of 10.8, wide straps on M7 (0.544 um every 10.8 um), M8 (2.0 um every 6.0 um) and M9
(3.2 um every 10.8 um), with the cut pitches that the ASAP7 spacing rules need above M6, and the macro grid's M5 straps
every 1.08 um instead of 2.16. The feed points are bumps 40 um apart for each rail, each a 16 um pad that feeds the M9
straps under it, with a row over the macros. At 50 um the drop was 3.1 to 3.8%.

=============== ============ ============ ============================ ====================
Figure          Before       After        Note                         Run
=============== ============ ============ ============================ ====================
drop VDD        147.59%      2.11%        worst at slice 2's macro     ``--only power,ir``
drop VSS        145.33%      2.26%        worst at slice 1's macro     ``--only power,ir``
slow WNS        11.5 ps      16.5 ps      after global-route repair    flow log
fast hold       10.2 ps      10.3 ps                                   flow log
GR overflow     2 tracks     7 tracks     M2 2, M4 4, M6 1             flow log
router DRC      0            0                                         flow log
=============== ============ ============ ============================ ====================

The overflow rose as the M7 straps took 12% of that layer's tracks. Its edges lie beside the core's M5 supply straps near
the macro row, where each via stack down to the M2 rails blocks M2 tracks in a crowded area; the router reports free
tracks there and detailed routing is clean. It stays on the open list.
