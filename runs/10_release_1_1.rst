Release 1.1: the fit window's reset value as a functional ECO
=============================================================

Release 1.1 changes one register reset value. ``FIT_WINDOW`` resets to codes 0 to 254 (0x0000FE00) in place of 0 to 255.
Every unmasked slice counts exactly ``SAMPLE_COUNT`` samples, so e_s[255] is 0 whenever code 255 holds samples, and any
input that over-ranges puts samples there. The 1.0 default fit therefore took a point of zero error at x = 127.

The reference model first
-------------------------

``model/window_effect.py`` gives 12 slices a known code-domain gain (up to 2%) and offset (up to 1.5 LSB), samples a sine
of amplitude 130 LSB that over-ranges slightly (235,928 ensemble samples in code 255, none saturated) and fits each slice
with both windows. Selected rows, in the code domain (gain in %, offset in LSB)::

    slice   put in          FF00 (1.0)         FE00 (1.1)
        2   +2.00  +0.60    +1.932  +0.573     +1.960  +0.589
        5   -1.60  -0.60    -1.565  -0.615     -1.589  -0.630
        7   +1.60  -0.30    +1.554  -0.286     +1.570  -0.270
        9   -2.00  +1.50    -1.989  +1.501     -1.999  +1.501
        0   +0.40  -0.90    +0.414  -0.879     +0.409  -0.879
       10   -0.10  +0.90    -0.046  +0.875     -0.040  +0.875

The zero-error point pulls each slice's line toward zero at code 255, not its gain alone. A slice whose line is far from
zero there (slices 2, 5, 7) gets a gain 1.0 to 1.5% smaller in magnitude from the 1.0 window. A slice whose offset puts its
line near zero at code 255 barely moves, and a slice with a small gain can even move the other way (slices 0 and 10). In
absolute terms the gain moves by at most 0.028 percentage points and the offset by at most 1/64 LSB in this case. We did
not find the uniform 1.2 to 1.8% reduction that the change was first argued from. The shift follows the line's value at
code 255 (about -0.093 of it, in 1/65536 per 1/64 LSB) on every slice.

How 1.1 is built
----------------

The 1.0 sources stay on main and rebuild 1.0 unchanged. ``eco/fit_window_reset.patch`` holds the RTL line, the model's
reset value and a test, the bench's reset value, a ``+cases`` plusarg for the copy's cases, and a new case
``default_window`` that the commands run calibrates with the reset window (621 of its 780 table words differ from those of
the 1.0 window, and the 1.0 RTL fails it). Nine cases that use the reset window get the new value in their configuration
files, and ``word_repeats``, which has samples in code 255, gets new expected words. ``make eco-src`` applies the patch to
a copy under ``build/eco/src``.

The ECO stage then runs on the 1.0 final database:

#. Synthesis of the copy with the release's script: 48,194 cells, against 48,386 for 1.0. Synthesis restructured the
   netlist far beyond the change, so a structural comparison would have flagged half the registers.
#. The equivalence checker compares the two syntheses and names the registers whose next state differs:
   ``u_dec.window_hi[0]`` alone.
#. ``scripts/eco_edits.py`` walks that register's cone in the new synthesis and simulates both syntheses with the same
   1,024 random words on every register, macro output and port. Each net of the new cone whose words equal those of a 1.0
   net that the layout still holds is taken from the layout. Only one new gate remains, an ``AO32x1`` fed by five 1.0
   nets: the synchronized reset, the write enable and its complement, the data bit and the register's own value.
#. ``flow/eco_function.tcl`` moves the register's data pin to the new gate, removes the 1.0 gate left without loads
   (``_058912_``, an ``AO332x1``), places the new gate at the centre of its connections with every other cell locked,
   reroutes the nets whose pins changed by incremental global and detailed routing, fills the gaps and saves
   ``5_eco_function.odb``. The final database, GDS and hand-off views of 1.1 come from the same rules as those of 1.0.

The stage's log::

    ECO u_dec.window_hi[0]$_DFFE_PP_/D moves from _019844_ to eco_net_0
    ECO removes _058912_ (AO332x1_ASAP7_75t_R)
    ECO places eco_cell_0 (AO32x1_ASAP7_75t_R) at 151.524 51.300
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO 1 logic cells added, 1 removed, 31 fill cells removed, 36 cells added with fill, 0 moved, 8 nets rerouted
    STAGE 5_eco_function 19.8 s

The equivalence checker's answer is a diagnosis, and the random words only choose which 1.0 nets to reuse. The proof is
sign-off's ``equiv`` check of the 1.1 layout's netlist against the 1.1 synthesis, and its ``rtl`` check against the patched
RTL.

Sign-off of both releases
-------------------------

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran from a clean checkout of ``3a5fc36`` with an empty build folder, in
45 minutes. It rebuilt 1.0 to GDS and its views, signed it off and ran its own checks, then built 1.1 on that database,
signed it off and ran the own checks on the 1.1 layout. An identical run at ``a868d8a``, before the bench caught the fit
clock gate mutant, gave the same layouts and figures in 51 minutes. The summary lines of the 1.1 run::

    PASS  frozen       7 of 7 items passed, 163 s
            note: placement: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  rtl          7 of 7 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS interleave_cal_eco: 30 passed; not applicable: antenna, levels, faults, record

and of 1.0: ``SIGNOFF PASS interleave_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record``. The own
checks passed on both layouts, each with its bad cases rejected: scan shift through all 16 chains, the four-state run,
the controller simulation, the targets, the pin and exception tables, the LEF's pins, the corner views, the Liberty arcs
and the hand-off constraints.

``signoff run --release`` on the same build then gave, for each configuration::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS interleave_cal: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS interleave_cal_eco: 31 passed; not applicable: antenna, levels, faults

The ``frozen`` check compares the 1.1 layout with the 1.0 DEF: ports, pins, pin order, outline, clock tree and placement
unchanged, with ``_058912_`` the one listed exception. Its figures are 1 cell added, 1 removed, 0 resized, 0 moved and 13
nets rerouted. The router rerouted 8 nets whose pins changed; sign-off also counts 5 neighbours whose wires the router
touched. Fill is not counted: 31 fill and decap cells gave way around the new gate and 35 fill the gaps again.

====================================== ======================= ===========================
Figure                                 1.0                     1.1
====================================== ======================= ===========================
Setup slack, func, SS / TT / FF        26.7 / 195.5 / 262.2 ps the same
Setup slack, shift, SS                 417.0 ps                the same
Hold slack, every mode, SS / TT / FF   32.6 / 18.7 / 9.9 ps    the same
Setup and hold at the changed register --                      216.2 ps (SS), 63.8 ps (FF)
Synthesized cells                      48,386                  48,194
Placed cells                           57,230                  57,230
Cell area                              8,582.30 um2            8,582.25 um2
Wire length                            387,940 um              387,955 um
Router violations                      0                       4, then 0 after one pass
DRC                                    0 judged                0 judged
Markers in rules stock blocks break    53,364                  53,366
Power, static drop                     121.31 mW, 2.26%        121.31 mW, 2.26%
Mutants, default draw                  29 of 30                29 of 30
====================================== ======================= ===========================

Capture mode has the func figures in both. The changed register's slacks come from timing the 1.1 layout at each corner
alone with its hand-off parasitics. The slack goals of 1.1 allow 5 ps below 1.0's and were not needed.

Hand-off view checks
--------------------

``make own-checks`` now holds each Liberty port arc of both views to the final layout's timing at the same corner, in a
session of its own, with the constraints the views were written with. An arc may be optimistic by 0.01 ps at most, the
view's rounding, and pessimistic by 2% of its clock's period at most. On both releases the largest pessimism is the setup
arc of ``in_valid`` (6.7 ps slow, 1.9 ps fast), whose path shares gates with ``in_ready``, whose load the view writer
sweeps. The view format carries no timing exception, so the 35 ports under one (resets, scan and ``test_domain``) are
printed, not judged. The hand-off constraints of each mode agree with the specification's clocks and port budgets.

Not checked
-----------

The macros' timing and power rest on typical-only Liberty. The ``rtl`` check rests 47 compare points on random cycles, as
at 1.0. The seed 3 mutant draw was not run again. The ECO stage was run on this one change; the edit script's handling of
a change that needs new registers, or of a net of the new cone that the layout no longer holds, has not been exercised.
