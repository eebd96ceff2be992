Global-route overflow beside the supply straps
==============================================

The layout of run 6 routed clean in detail but left global-route overflow on three edges::

    M4   519109  153478  29.57%   1 /  0 /  2
    M6   378557   95982  25.35%   1 /  0 /  1
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Two of the edges lay 3.3 um west of the ensemble macro's lower corner and the third above the histogram row at x = 82 um.
Each lay beside a gcell that holds a pair of core M5 straps. The core grid joins every M2 rail to its M5 strap with a stack
of vias, so the strap pair's column has a stack every 0.27 um whose M3 and M4 pads take horizontal tracks. The ensemble
macro's 64 read pins sit on consecutive M4 tracks in the lowest 3 um of its west face, so every horizontal track there was
wanted by a pin, and the strap pair at x = 55.4 um stood 3.2 um from that face.

Fixes:

- The core M5 straps move from an offset of 0.3 um to 2.2 um. The strap pairs then stand 6.5 um from the ensemble macro's
  pin face instead of 3.2 um, and at least 2.5 um from every histogram pin face instead of 2.1 um.
- Placement's route estimate aims at 90% of capacity instead of 100%. Before, it read the top 1% of gcells at 0.99 of
  capacity before the clock tree and the 1,100 hold buffers were added.
- The route stage removes the old congestion reports first, because the router writes none when nothing overflows.

With the strap offset alone, the ensemble edges were gone, but four edges beside strap columns above the histogram row
overflowed by one track each. Both fixes together gave no overflow.

=========================== =================== =================== ==========================================
Figure                      Run 6               After               Source
=========================== =================== =================== ==========================================
GR overflow, first route    3 tracks, 3 edges   0                   router log
GR overflow after repair    2 tracks, 2 edges   0                   router log
GR wire length              504,490 um          504,945 um          router log
Setup WNS at GR, repaired   19.9 ps             16.5 ps             flow's own timing, slow corner
Router violations           0                   0                   detailed route
Setup slack                 +27.5 ps            +26.7 ps            sign-off ``slack``
Hold slack                  +10.5 ps            +9.9 ps             sign-off ``slack``
Routed wire length          387,691 um          387,940 um          sign-off ``routing``
Static drop                 2.25%               2.26% (15.8 mV)     sign-off ``ir``
=========================== =================== =================== ==========================================

The "after" figures come from the layout built at the commit that carries this record. The sign-off figures come from
``signoff run --only`` with the layout and timing checks (placement, macros, grid, routing, power, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions). All of them passed. The bench, gate and decks checks
were not run on this layout here.

The margin is thin. On the same netlist, other repair margins gave one to five tracks again on edges beside strap
columns above the histogram row: hold margin 11 ps, or setup 20 ps with hold 12 ps. Vias aligned to the tracks on M3 and M4
gave one track. VDD and VSS straps spread half a pitch apart gave eight, because twice as many columns then lost tracks.
Setup and hold slack each moved by under 1 ps, within the spread that placement changes give.

``doc/congestion.png`` draws the global router's overflow edges over the die; from this layout on it shows none.
