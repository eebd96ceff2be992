Release 1.3: spare cells and a metal-only change
================================================

Release 1.3 lays the 1.2 GHz grade out again with spare-cell clusters in its base layers, and then makes one functional
change on that base in metal alone: a write to STATUS in the idle state clears the drop count. The base is what ``make
g1200-release`` now builds (``signoff/interleave_cal_1200.toml``); release 1.3 is ``make eco13-release``
(``signoff/interleave_cal_1200_eco.toml``). Releases 1.0 and 1.1 are built as before, and release 1.2 without spares
only from its own commit ``11b9a17``.

The change through the base netlist
-----------------------------------

We worked the change through the grade's synthesis before the spares were sized. The equivalence checker, comparing the
base synthesis with that of the sources with both patches (``build/eco13/equiv``), names 8 registers and no other::

    8 registers with other next-state logic
    u_dec.drop_count[0]$_DFFE_PP_ ... u_dec.drop_count[7]$_DFFE_PP_

The plan took the reset to be an input of its own on each bit's last gate. It is not. ``scripts/spare_edits.py --taps``
finds the reset net ``_037294_`` at 10 pins of 10 gates in the count's cone, in the last gates of bits 0, 1 and 4, in
the count's enable and in the carry gates of bits 2 to 7. Moving those 10 pins to a net that carries the new reset
gives, under random simulation of 262,144 words, the next state of the new synthesis for all 8 registers, so the pin
count is 10.

In 1.2's layout those pins hang on two buffered copies of the reset, one with 45 loads and wires up to M7, the other
with wires up to M6. A change that moves the pins reroutes both, and with them wires on M5 to M7. The base therefore
gives the 10 pins a driver of their own (``ECO_TAP_PINS`` in ``flow/g1200.mk``): a BUFx4 behind an AOI21 hook
(``eco_hook``) whose B input is the active-high reset and whose A inputs are tied low. In the base the hook is an
inverter of the reset, which the equivalence check proves. The change then reaches the pins through the hook's two A
inputs.

The new synthesis computes the pins' net as NOT(reset OR a product of 7 literals). Nets of the base cover the product
with five: ``_035836_`` (address 3), ``_042899_`` (execute), ``_035914_`` (idle), ``_025864_`` (opcode bit 0 and not bit
1) and ``_025866_`` (not opcode bits 2 and 3). Four of them go through two NAND2 and a NOR2 into the hook's A1, and
execute into A2. That is 3 spare gates, which one cluster holds, so the cluster mix of the plan was kept.

Spare plan
----------

``flow/spares.tcl`` places the clusters after the first global placement, once the chains are stitched, so the spare
flops stay off them. Each cluster is 14 LVT cells in two rows: two NAND2x1, two NOR2x1, two INVx1, AOI21x1, OAI21x1,
XOR2x1, two BUFx2, SDFHx1 and a tie-low and tie-high, 5.35 um of row and 1.44 um2. Grid points stand about 20 um apart
(19.5 um by 17.3 um over the core), and each cluster takes the free place nearest its point within half a pitch, outside
macros, their halos and the macro-row blockage. Gate inputs are tied (NAND2 high, the rest low) and the gates and ties
are dont_touch. Each flop has D and SI low, SE on ``scan_en`` and its clock on the root of the domain whose registers
are near: clk_fab where a tenth or more of the flops within 10 um are on clk_fab. The flops are free for the tree
builder, and fixed.

=========================== =======================================================
Figure                      Value (``4_place.log``, ``make g1200-check-floorplan``)
=========================== =======================================================
Clusters                    61 (56 on clk_smp, 5 on clk_fab, beside the link FIFOs)
Spare cells                 854, 88.0 um2, 0.37% of the core
Start utilization           52.3% without spares, 52.7% with them (band 51 to 53%)
Farthest standard-cell site 13.0 um from a cluster's centre (limit 14 um)
=========================== =======================================================

The first placement of the grid found 47 clusters and left the north-west block, beside the ensemble macro, with none:
the rows there are cut round the macro, and the script kept one piece per row. The floorplan check's new reach rule
failed it at 61 um. With every row piece kept and the search widened from a quarter to half a pitch, grid points under a
macro take the nearest free place beside it, which gave 61 clusters and 13.0 um.

Base closure at 833 ps
----------------------

The base closes at 833.333 ps from the grade's own synthesis, unchanged since release 1.2 (49,236 cells). The flow's
figures, then the sign-off command's on the base (``build/g1200``):

=================================== ================ ================ =====================================
Figure                              1.2 (run 16)     Base (run 18)    Source
=================================== ================ ================ =====================================
Setup slack, func, SS               +28.5 ps         +25.3 ps         ``slack``
Hold slack, FF                      +9.7 ps          +9.2 ps          ``slack``
Placed cells                        57,882           59,148           ``placement``
Cell area                           8,709 um2        8,843 um2        ``placement``
SLVT share                          8.6%             6.9%             own (targets)
Workload power, static drop         127.9 mW, 2.37%  128.7 mW, 2.37%  ``power``, ``ir``
Global route, detailed route        0 overflow, 0    1 track on 1     router; ``drc`` 0 violations
                                                     edge, 0
=================================== ================ ================ =====================================

Of the 1,266 cells more than 1.2, 854 are spares and 2 the hook and its tie; the rest are buffers of the new tree and of
repair round the fixed clusters. The tree stage ends at +19.3 ps and global routing at +17.8 ps by the flow's own
timing. The repaired global route leaves one gcell edge one track over its adjusted capacity, which detailed routing
resolves with no violation.

Clock tree
~~~~~~~~~~

The tree was rebuilt with the three fixes that release 1.2 left untried, as settings of the tree stage that stay off for
1.0 and 1.1 (``flow/cts.tcl``). Segments of clk_smp at the tree stage, slow corner, in ps (budget 100, 120, 35, 70, 190
and 350), on 1.2's placement (D) and then on the base's placement with spares. Slack is the flow's after the tree stage.

===== =============================================== ========== ===== ==== ====== ======= ========= ===== =====
Run   Settings                                        Controller Trunk Gate Leaves Ungated Insertion Skew  Slack
===== =============================================== ========== ===== ==== ====== ======= ========= ===== =====
D0    1.2's tree (D), 1.2's placement                 105.4      119.2 36.5 77.1   186.2   299.5     35.0  19.3
E1    ICGx8DC as the unit gate when the tree is built 102.1      148.0 25.8 79.2   191.0   314.0     40.8  17.5
E2    ICGx6p67DC when the tree is built               105.7      141.2 27.9 75.6   184.7   307.0     39.2  19.4
R16   BUFx16f half way along the root wire            117.3      119.2 36.5 76.9   187.4   311.4     35.0  18.5
RS25  BUFx16f a quarter of the way                    113.8      119.1 36.5 77.1   186.4   307.8     35.0  22.6
RR16  BUFx16f at the pin and half way                 121.1      119.1 36.5 77.1   177.3   315.1     35.0  19.8
H0    BUFx24 at the pin, pin net held                 89.4       119.1 36.5 77.1   169.4   283.4     247.5 22.5
H0c   H0 with the early branches delayed              91.6       119.1 36.5 77.1   186.4   285.6     35.0  22.1
F2    H0c, ICGx8DC after the tree above 10 fF         91.6       119.1 33.4 77.1   175.0   285.6     41.8  21.3
F14   F2, balancing buffers above the gates           91.8       119.1 33.4 71.3   178.1   285.3     41.7  17.2
S-D   1.2's tree on the base's placement              111.4      127.0 37.4 81.9   184.8   312.5     30.7  20.1
S-F14 F14's settings on the base's placement          99.0       129.1 35.5 68.5   186.6   300.5     43.6  19.3
===== =============================================== ========== ===== ==== ====== ======= ========= ===== =====

- Larger gate. Built with ICGx8DC or ICGx6p67DC, the gates fit their share, but their clock pin (5.9 fF against 2.2 fF)
  lengthens the trunk by 22 to 29 ps (E1, E2). The tree is therefore built with ICGx5, and after it a gate that drives
  more than 10 fF swaps to ICGx8DC where no gate input then arrives later than the latest one did.
- Root wire. The constraints drive the clock pin from a BUFx4, too weak for the 105 um wire to the moved controller. A
  buffer along the wire was always met by a root buffer of the tree builder's own, and every share tried (R16 to RR16)
  was worse than D. One BUFx24 at the pin, with the pin's net held so that the builder leaves it, took 64 ps to the
  controller's gate down to 47 (H0). The held net leaves the controller's own registers and the spare flops on the root
  early, so delay buffers go in at those branch heads until they meet the rest of the domain (H0c).
- Balancing above the gates. A gate with a short trunk that drives only buffers takes them onto its clock input, resized
  to BUFx6f, where its input then arrives no later than the latest gate input (F14): nine gates moved and one was
  copied.

With spares the base's placement is not 1.2's, and the trunk is already 127.0 ps with D's settings (S-D). The chosen
settings fit the controller, leaves, ungated and insertion shares there, and leave the trunk 9.1 ps and the gate 0.5 ps
over (S-F14). At sign-off (``make g1200-own-checks``, extracted parasitics, slow corner) the base's tree gives
controller 98.2 ps, trunk 125.6, gate 36.0, leaves 70.0, ungated 181.8, insertion 298.8 and skew 45.0. Release 1.3 holds
the tree, so its segments are the base's (``make eco13-own-checks``). Controller and leaves now fit; the trunk is 5.6 ps
and the gate 1.0 ps over. The trunk was already 127.0 ps at the tree stage with 1.2's settings on this placement (S-D),
against 119.2 on 1.2's; we did not trace which gate's run the spares lengthened.

The metal-only stage
--------------------

``make eco13-release`` maps the change onto the base's final database (``build/g1200/flow/6_final.odb``).

- ``scripts/spare_edits.py`` writes the edit list (``build/eco13/edits.txt``): the 10 pins, checked against the tap
  net's loads in the base, three spares and the hook's two inputs.
- ``flow/eco_spare.tcl`` rewires them: each spare input leaves its tie, the hook's A1 and A2 leave theirs, and no cell
  is added, removed, resized or moved.
- ``flow/eco_route.tcl`` reads that DEF in a scratch session, turns every net but the changed ones into a special net
  with the same shapes, and routes the changed nets on M2 to M4. A net that only gains pins keeps every wire, and its
  new pins form a branch net with its driver's output pin, routed there and joined to it through that pin's shape.
- ``scripts/splice_routes.py`` takes the changed nets' wiring back into the edited DEF, and the grade's final, GDS and
  view rules finish the layout in ``build/eco13``.

======================== ============================================================================= ==========
Spare                    Function                                                                      From hook
======================== ============================================================================= ==========
``spare_21_nand_0``      NAND2 of ``_025864_`` and ``_025866_`` (opcode 1)                             9.3 um
``spare_21_nand_1``      NAND2 of ``_035836_`` and ``_035914_`` (address 3 and idle)                   9.3 um
``spare_21_nor_0``       NOR2 of the two, into the hook's A1                                           9.3 um
``eco_hook`` A2          ``_042899_`` (execute), from its tie                                          (base cell)
======================== ============================================================================= ==========

Eleven nets change: the three new nets, the five nets that gain a spare or hook input (routed as branches from driver
pins 8.5 to 21.2 um away ), and the three tie nets that lose pins (the cluster's two and the hook's). The router's own
check in the scratch session reports 10 markers, a short and an M1 area fault at each branch's driver pin, since the
branch and its net are one only after the splice. The spliced layout's check (``6_final_drc.rpt``) has none.

Attempts at holding the upper layers, on trial bases of the same flow:

======= ========================================================== ===========================================================
Attempt What was done                                              Outcome
======= ========================================================== ===========================================================
1       Pins moved off the tap buffer's net, every changed net     ``frozen`` failed layer V4, M5, V5 and M6: ``_035836_``,
        routed anew on M2 to M4                                    ``_035914_`` and the tap net had M5 and M6 wires in the base
2       As 1, wires of the changed nets kept, M2 to M7 allowed     the router kept most wires but added M5 to ``_025864_`` and
                                                                   ``_042899_`` and moved one of ``_035914_`` (own comparison
                                                                   of the two DEFs, not judged)
3       Hook in the base, gaining nets as branches from their      the nearest load pin of ``_035836_`` had no access point
        nearest pin                                                beside the held via (DRT-0073)
4       As 3, branches from the driver's output pin                ``frozen`` passed 19 of 19 items, 0 cells added, removed,
                                                                   resized or moved, 11 nets rerouted
======= ========================================================== ===========================================================

The ``frozen`` check of the release run compares the final DEF with the base's. Its 19 items pass: ``base_layers``
(the same cells in the same places, fill, taps and decaps included), ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline``, and the layers V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad with 0 changes each. Its
figures are 0 cells added, removed, resized and moved, and 11 nets rerouted, within the goals (0, 0, 0, 0 and 11).
Setup slack stays at +25.3 ps and hold at +9.2 ps, the base's to the last digit, against goals of 20.3 and 4.2 ps.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 14"`` from a clean checkout of ``371cb3a`` (run 18) rebuilt 1.0, 1.1 on its
database, the base with spares, and release 1.3 on the base's database, signed each off and ran the own checks on each,
in 116 minutes. The summary lines::

    SIGNOFF PASS interleave_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS interleave_cal_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS interleave_cal_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS interleave_cal_1200_eco: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed on all four layouts, each with its bad cases rejected: on 1.3, scan shift through all 16 chains
with the 61 spare flops off them, the four-state run, the controller's pulses at the grade's periods, the targets, the pin and
exception tables, the pin table equal to the grade's, the LEF's pins, the corner views, the Liberty arcs and the
hand-off constraints. ``signoff run --release`` on the same build, one configuration at a time beside the record run::

    SIGNOFF PASS interleave_cal: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS interleave_cal_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS interleave_cal_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS interleave_cal_1200_eco: 31 passed; not applicable: antenna, levels, faults

1.0's and 1.1's figures equal run 16's to the last digit. The base's and 1.3's rows are new in ``runs/signoff.csv``;
the base's replace release 1.2's under the grade's configuration name.

Not run or open
---------------

- The clk_smp trunk (125.6 ps of 120) and gate (36.0 of 35) shares are over at sign-off; insertion and skew fit. The
  cause of the trunk's growth on the placement with spares was not traced.
- The repaired global route of the base leaves one gcell edge one track over; detailed routing and DRC are clean.
- The scratch router's 10 markers at the branch pins are expected and are judged only through the spliced layout's check
  and sign-off's DRC, not one by one.
- The hook is a cell that the plan did not have. It is part of the base, proved equal by the base's ``equiv`` check, and
  serves this change alone; a later change through another reset needs a hook of its own in a new base.
- ``scripts/spare_edits.py`` maps only a change of the form NOT(reset OR product) onto NAND2, NOR2 and INV spares; any
  other change stops it with a FAIL line. Its choice of nets rests on random simulation; the proof is sign-off's
  ``equiv`` and ``rtl`` on the final netlist.
- Release 1.2's open items stand: the fit squares bit 15 mutant, no double-width rule on M6 and M7, no timing exception
  in the Liberty views, and the reply-against-abort order tied to the formatter's credit timing.
- The bench cannot show at the ports that a STATUS write as the first command after a reset is not counted, since the
  count is already 0 then; only the cases with a count before the clear show that.
- Commands on consecutive link cycles can reach the decoder with a bubble, since the link runs slower than clk_smp. Only
  the case held behind 19 reads with ``out_ready`` low puts a clear and a drop on consecutive decoder cycles, and it
  rests on the interface note's depth of held reads. A STATUS write on the decoder cycle right after a run command is
  not covered.

