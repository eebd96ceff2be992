Integration notes
=================

These notes are for the chip team that places ``interleave_cal`` four times, once behind each channel's converter. The ports,
packets and registers are in "Interface of the interleave calibrator".

Placement and pins
------------------

- The block is a rectangle of 1.6:1 with its long side south. All data pins are on the south edge, west to east: the tap
  (slice 0 bit 0 first, slice 11 bit 7 last, then ``tap_valid``), then the inbound link (``in_data[0]`` first, then
  ``in_valid`` and ``in_ready``), then the outbound link (``out_data[0]`` first, then ``out_valid`` and ``out_ready``). They
  are on M5 and M7.
- The converter abuts the west three quarters of the south edge, and the corrector and the fabric link reach the east
  quarter.
- Clock, reset and test pins are on the west edge on M4 and M6, with ``clk_smp`` and ``clk_fab`` low on that edge.
- Signals use M1 to M7 inside the block. The block's own supply straps take M8 and M9 as well, and its supply pins are
  the M9 straps.
- The centre, layer, width, clock and budget of every pin are in the `Pin table`_ at the end of these notes.

Converter side
--------------

The converter owns the tap: 12 slices of 8 bits (``tap_data``) and ``tap_valid``, 97 pins on the west three quarters of the
south edge, where the converter abuts the block.

- The pins run west to east from slice 0 to slice 11, and within a slice from bit 0 to bit 7, so slice s, bit b is
  ``tap_data[8s+b]``. ``tap_valid`` is the last pin of the tap, just west of the inbound link.
- The eight pins of a slice lie about 1 um apart, even bits on M5 and odd bits on M7, and each slice is centred under its
  histogram lane. The gaps between slices follow the macro row, so they are not all equal. The `Pin table`_ gives every
  centre.
- Every tap pin feeds a pin register on clk_smp beside it. Data must arrive within 355 ps of the clock edge at those
  registers, as given under `Constraints at the boundary`_.
- ``clk_smp`` does not enter on the south edge. Its pin is on the west edge on M4, a few um above the south-west corner, so
  the converter's clock must turn that corner to reach it.

Corrector and fabric side
-------------------------

The corrector and the fabric link reach the east quarter of the south edge, which holds both links, inbound first.

- Inbound link: ``in_data[0]`` to ``in_data[63]``, then ``in_valid`` and ``in_ready``.
- Outbound link: ``out_data[0]`` to ``out_data[63]``, then ``out_valid`` and ``out_ready``, which is the most easterly pin.
- Pins alternate between M5 and M7 as on the tap. The `Pin table`_ gives every centre.
- Both links run on ``clk_fab``, whose pin is on the west edge on M6, just above ``clk_smp``. The fabric's clock therefore
  reaches the block from the west while its data meet the south edge.
- ``in_ready``, ``out_valid`` and ``out_data`` come straight from flops. ``out_ready`` is not registered inside. It loads the
  output register and reads the FIFO in the same cycle, which leaves it about 520 ps inside the block, so the corrector should
  drive it from a flop close to the pin.

Clocks
------

- ``clk_smp`` comes from the converter at a twelfth of the sample rate, 1.125 GHz, or 1.2 GHz in the speed grade of
  releases 1.2 to 1.5 (see `Views`_). ``clk_fab`` comes from the chip PLL at 1.0 GHz, asynchronous to ``clk_smp``.
  ``scan_clk`` comes from the tester at 100 MHz and is used only in shift.
- Each fast clock goes through the block's own clock controller, so the chip's test controller needs no per-block gating.
  In capture, drop ``scan_en`` with ``scan_clk`` low and ``test_domain`` set to the domain to be tested. The block then gives
  exactly one launch and one capture pulse in that domain.
- Insertion delay is at most 350 ps from each clock pin, controller included. The chip's tree should balance to the figure
  in the block's timing views.

Constraints at the boundary
---------------------------

The chip's own constraints must hold the budgets below at the block's pins. They are the budgets of the block's sign-off,
apart from ``scan_en`` in shift, which the sign-off modes hold constant. Each budget counts from the mean arrival of its clock at the
block's port registers, and the hand-off constraints tie it to the clock pin of one register at that mean. Every minimum is
0 ps, inputs are driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.

============================== ========== ====================================================================
Ports                          Clock      What the chip must hold
============================== ========== ====================================================================
tap_data, tap_valid            clk_smp    input arrives at most 355 ps after the clock
in_data, in_valid, out_ready   clk_fab    input arrives at most 450 ps after the clock
in_ready, out_data, out_valid  clk_fab    output taken at most 450 ps before the next clock
scan_in                        scan_clk   input arrives at most 2000 ps after the clock, in shift
scan_out                       scan_clk   output taken at most 2000 ps before the next clock, in shift
scan_en                        scan_clk   as scan_in, in shift, and dropped only while scan_clk is low
test_mode, test_domain         static     set before the mode or pattern and held through it
rst_smp_n, rst_fab_n           async      asynchronous, low for at least 16 ns with both clocks running
============================== ========== ====================================================================

- In shift the tester drives and samples every pin on ``scan_clk``. The tap and the links then keep their budgets against
  ``scan_clk``.
- The scan pins' 2000 ps is the block's own figure, a fifth of the scan period, because the specification gives the tester's
  timing none.
- ``test_mode`` and ``test_domain`` are static pins. ``test_domain`` reaches only the controllers' trigger logic. The chip
  should set both by case analysis in each mode, or bound them as the block does, and never time them as data.
- The block's constraints hold ``scan_en`` at 1 in shift and at 0 in functional mode by case analysis. The chip must time it
  in shift against ``scan_clk``, as the layout's own constraints do with 2000 ps, and drop it only while ``scan_clk`` is low.
- In capture ``scan_en`` is timed inside the block. Each controller synchronizes its fall into its own clock and passes the
  launch pulse three periods after the first synchronizer stage samples it. From the pin, counted without clock latency and
  with no hold check, the fall reaches every scan flop's SE pin, every unit clock gate's test enable and both first
  synchronizer stages within three clk_smp periods (2666 ps, or 2499 ps at 1.2 GHz).
- Both reset pins are asynchronous. Inside, each enters only the first stages of the reset synchronizers, on a path bounded
  at half the clk_smp period (444 ps, or 416 ps at 1.2 GHz), counted from the pin without clock latency, with no hold
  check, so the chip should constrain them as asynchronous inputs and hold each low for the minimum length. In shift and
  capture the tester holds both high.

Resets
------

Either reset pin resets the whole block, so the chip may tie them to its two domain resets as it likes. Both clocks must run
while a reset is low, because the block has no asynchronous clear. The minimum length is in the table above and is derived in
"Specification of the interleave calibrator", section Minimum reset length. The links close on a clk_fab edge within four
clk_fab cycles of the pin falling and reopen after both domains are out of reset. The first outbound word after a reset is a
RESET status word.

Test
----

- ``test_mode`` is 1 in shift and capture and 0 in functional use. ``scan_en`` is 1 in shift.
- There are 16 scan chains, 14 in clk_smp and 2 in clk_fab. The chains invert. Chain lengths and order are in the netlist
  hand-off.
- The reset synchronizers are bypassed in test mode.

Timing exceptions
-----------------

Every exception of the hand-off constraints is in the table below, with the reason that the constraints give for it.
``make exception-table`` reads the constraints that ``make handoff`` writes for each mode and fails if they hold an exception
that the table lacks, or the table a row that they lack. Object names are written as the hand-off files give them, with an
index that varies shown as ``*``. Every bound on a path between the clocks is half the clk_smp period, and every bound on a
test port is one period, both in whole ps, so each speed grade has a column of bounds of its own. The check compares the
column of the clk_smp frequency in the sign-off configuration of the build that it reads.

.. list-table:: Timing exceptions of the hand-off constraints
   :header-rows: 1
   :widths: 10 20 28 8 8 26

   * - Modes
     - Command
     - Objects
     - Bound at 1.125 GHz
     - Bound at 1.2 GHz
     - Reason
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``u_fifo_in.wr_gray[*]`` to ``u_fifo_in.u_sync_wr_gray.stage[0][*]``
     - 444 ps
     - 416 ps
     - Inbound write pointer into its clk_smp synchronizer. The Gray bits reach the first stage within half a period of each
       other, so a sample sees at most one bit change. The path is asynchronous, so hold is false.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``u_fifo_in.rd_gray[*]`` to ``u_fifo_in.u_sync_rd_gray.stage[0][*]``
     - 444 ps
     - 416 ps
     - Inbound read pointer into its clk_fab synchronizer, bounded as the write pointer.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``u_fifo_in.words[*][*]`` to clock ``clk_smp``
     - 444 ps
     - 416 ps
     - Inbound words, which clk_smp reads only after the synchronized write pointer has passed them. A word settles well before
       the pointer that announces it leaves the second stage.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``u_fifo_out.wr_gray[*]`` to ``u_fifo_out.u_sync_wr_gray.stage[0][*]``
     - 444 ps
     - 416 ps
     - Outbound write pointer into its clk_fab synchronizer, bounded as the inbound pointers.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``u_fifo_out.rd_gray[*]`` to ``u_fifo_out.u_sync_rd_gray.stage[0][*]``
     - 444 ps
     - 416 ps
     - Outbound read pointer into its clk_smp synchronizer, bounded as the inbound pointers.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``u_fifo_out.words[*][*]`` to clock ``clk_fab``
     - 444 ps
     - 416 ps
     - Outbound words, which clk_fab reads only after the synchronized write pointer has passed them.
   * - func, capture
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - from ``rst_fab_n``, ``rst_smp_n`` to ``u_rst_fab.u_sync_pins.stage[0][*]``, ``u_rst_smp.u_sync_pins.stage[0][*]``
     - 444 ps
     - 416 ps
     - Both reset pins are asynchronous and enter only the first synchronizer stages. The bound keeps the edge counts of the
       reset specification, since a falling pin is sampled at the next edge.
   * - func, capture
     - ``set_max_delay``, ``set_false_path -hold``
     - from ``scan_in[*]``, ``test_domain``
     - 888 ps
     - 833 ps
     - With ``scan_en`` low, ``scan_in`` reaches only the unselected scan input of each chain's first flop. ``test_domain`` is
       set before shift and held, and reaches only the controllers' trigger logic. Both are bounded to one clk_smp period
       with no hold check.
   * - func, capture
     - ``set_max_delay``, ``set_false_path -hold``
     - to ``scan_out[*]``
     - 888 ps
     - 833 ps
     - Nothing samples ``scan_out`` outside shift, so it is bounded to one clk_smp period with no hold check.
   * - shift
     - ``set_max_delay``, ``set_false_path -hold``
     - from ``test_domain``
     - 888 ps
     - 833 ps
     - ``test_domain`` is static through the pattern and is bounded as in the other modes.
   * - func
     - ``set_case_analysis``
     - ``test_mode``
     - constant 0
     - constant 0
     - Functional mode.
   * - shift, capture
     - ``set_case_analysis``
     - ``test_mode``
     - constant 1
     - constant 1
     - Both test modes hold test mode high.
   * - func
     - ``set_case_analysis``
     - ``scan_en``
     - constant 0
     - constant 0
     - The scan enable is low in functional use.
   * - shift
     - ``set_case_analysis``
     - ``scan_en``
     - constant 1
     - constant 1
     - Shift holds the scan enable high.
   * - shift, capture
     - ``set_case_analysis``
     - ``rst_fab_n``
     - constant 1
     - constant 1
     - The tester holds both reset pins high through shift and capture, so the test-mode reset bypass stays idle.
   * - shift, capture
     - ``set_case_analysis``
     - ``rst_smp_n``
     - constant 1
     - constant 1
     - As for ``rst_fab_n``.
   * - capture
     - ``set_case_analysis``
     - ``scan_clk``
     - constant 0
     - constant 0
     - The tester holds scan_clk low through capture, so the controllers' multiplexers pass only the fast clocks.
   * - capture
     - ``set_max_delay -ignore_clock_latency``
     - from ``scan_en``
     - 2666 ps
     - 2499 ps
     - The controller passes its launch pulse three periods after its first synchronizer stage samples the fall of
       ``scan_en``, so every SE pin and test enable must be low within three clk_smp periods of the pin. The bound covers
       every path from the pin, the synchronizers' first stages among them. The fall is
       asynchronous to the fast clocks, so the pin takes no clock and has no hold check.

A capture pulses one domain only, so no pattern launches and captures a path between clk_smp and clk_fab. Those paths are the
link FIFOs' alone, and capture keeps their functional bounds, because sign-off wants a bound on every path between clocks.

The layout's own constraints, which serve placement, clock tree and routing with every mode at once, time ``scan_en``
against ``scan_clk`` alone, and hold two more exceptions that are not handed off: scan_clk is physically exclusive with
both fast clocks behind the controllers' multiplexers, and ``test_mode`` is a false path. The bounds of ``scan_en`` in
capture are judged by sign-off in that mode.

Power
-----

The block has one supply, VDD, and ground, VSS. Its pins are the M9 straps, 3.2 um wide every 10.8 um. The block's figures
hold only when the chip grid feeds those straps as sign-off did: from bumps 40 um apart for each rail, VDD and VSS
alternating, with a row of bumps over the macro row near the south edge. With that feed the sign-off run gave a static drop
of 2.26% (15.8 mV) at 121.3 mW, within the 3% limit, in the release run of 1.1. Release 1.4 at 1.2 GHz, with the same
feed and the workload run at 833.333 ps, gave 2.36% (16.6 mV) at 128.7 mW. At 50 um the drop rose to 3.1 to 3.8% on an earlier layout.

The feed matters this much because almost all of the block's current (97 of 121 mW in the workload) is drawn in the macro row.
Sign-off counts each histogram macro at its Liberty power plus the specification's 2.0 mW, and the ensemble macro at its own
plus 5.0 mW. A chip that adds its own drop must share the limit between the levels, because the two add.

Views
-----

``make gds handoff`` writes the views, the GDS into ``build/flow`` and the rest into ``build/flow/handoff``. Each release
has views of its own, judged by its own sign-off configuration:

======= ========= ======================================= ============================ ==========================
Release clk_smp   Written by                              Views                        Committed pin table
======= ========= ======================================= ============================ ==========================
1.0     1.125 GHz ``make gds handoff`` at ac849ff         ``build/flow/handoff``       ``doc/pin_table.csv``
1.1     1.125 GHz ``make eco-release`` at 3a5fc36         ``build/eco/flow/handoff``   ``doc/pin_table.csv``
1.2     1.2 GHz   ``make g1200-release`` at 11b9a17       ``build/g1200/flow/handoff`` ``doc/pin_table_1200.csv``
1.3     1.2 GHz   ``make eco13-release`` at 371cb3a       ``build/eco13/flow/handoff`` ``doc/pin_table_1200.csv``
1.4     1.2 GHz   ``make g1200-release``                  ``build/g1200/flow/handoff`` ``doc/pin_table_1200.csv``
1.5     1.2 GHz   ``make r15-release``                    ``build/r15/flow/handoff``   ``doc/pin_table_1200.csv``
======= ========= ======================================= ============================ ==========================

Release 1.2 is the 1.2 GHz speed grade, the sources of 1.1 laid out again with clk_smp at 833.333 ps in the outline and pin
places of 1.0. Its constraints, Liberty and SPEF hold only for that grade, and its GDS lies in ``build/g1200/flow``. Its pin
table must equal 1.0's in every port's direction, edge, layer, centre and width, and differ only in the clk_smp period, which
``make g1200-pin-table-grade`` checks. The rest of this section describes the views of 1.0, and those of the other releases
are written and checked the same way.

Release 1.3 is the grade's base with spare-cell clusters, changed in metal alone so that a STATUS write in idle clears the
drop count. Release 1.4 is laid out anew from 1.3's sources with the mends of its patch, spare clusters included.
Release 1.5 is 1.4 changed in metal alone, and its views replace those of every earlier release; 1.4's are rebuilt as its
base. The views of 1.0 to 1.3 come only from a checkout of the commit in the table. The ports, pins and timing budgets of
1.2 to 1.5 are the same, so a chip that places one needs no change but the views; the hand-off constraints of 1.4 and 1.5
add the bounds of ``scan_en`` in capture.

The Liberty and SPEF of each corner come from a session of their own with only that corner loaded, so every arc carries that
corner's delays alone. The SRAM macros have only a typical Liberty view, so every figure that rests on them, the block's own
Liberty included, is an estimate with a 10% derate.

- GDS (``build/flow/6_final.gds``): the final DEF merged with the kit's cell layouts. The macros have no layout in the kit and
  stream as empty cells. Sign-off checks it: ``drc`` (the GDS is the database's, and the kit's deck finds nothing) and
  ``lvs`` (every pin and port on the net that the database gives it).
- LEF (``interleave_cal.lef``): the abstract written by the final stage, with every layer obstructed over the die and the
  signal pins and M9 supply straps as its pins. ``make lef-pins`` checks that its size and pins (names, direction, use,
  layers and rectangles) equal the final DEF's. Sign-off does not read it.
- Liberty, slow and fast (``interleave_cal.slow.lib``, ``interleave_cal.fast.lib``): timing models written by the views stage
  from the final database, each with its corner's extracted parasitics and the functional constraints without their driving
  cell. ``make view-corners`` checks that every output's clock-to-output in the fast view is under 0.8 of the slow view's,
  which a view written with both corners loaded fails. ``make liberty-arcs`` compares every arc with the final database
  timed at the same corner, in functional mode with the same constraints and that corner's SPEF, as described below.
- Netlist (``interleave_cal.v``): written by the final stage without taps, fill and decaps, and copied unchanged. The scan
  shift simulation through every chain and the clock controller simulation run on it. Sign-off writes and checks its own
  netlist from the database, and the equivalence proof in CI takes the placed netlist.
- SPEF, slow and fast (``interleave_cal.slow.spef``, ``interleave_cal.fast.spef``): extracted in the views stage, one
  corner a session. The target check reads them to measure clock skew and insertion. Sign-off extracts its own, so
  nothing checks these files themselves.
- SDC of each mode (``func.sdc``, ``shift.sdc``, ``capture.sdc``): each mode's constraints written flat from the final
  database at the slow corner, with the port budgets tied to this layout's mean clock arrival. ``make exception-table``
  compares their exceptions with the table above. Sign-off times the source constraints of each mode, not these files.
  ``make handoff-sdc`` checks their clocks and port delays against the specification, as described below.
- Pin table (``build/flow/pin_table.csv``): written from the final DEF. Sign-off's ``rebuilt`` check compares it with the
  committed copy shown below.

The Liberty views hold each arc as a table over the slews at the clock and data pins and, for an output, the load on the
pin. We compare every arc at an index point of its table, where no interpolation enters:

- Setup and hold of an input are read at zero slew at both pins, which is what the constraints without a driving cell give.
  The view takes the worst register that the port reaches on each clock. Setup is the data delay from the port plus the
  register's setup time less the clock delay to that register, and hold is the clock delay less the data delay plus the
  hold time. Both include the 5% derate, so the layout is timed with it.
- Clock-to-output is read at the first load point, which is the pin's own capacitance, so the layout's output is timed
  with no load outside. The view writes this arc and the clock tree arcs without the derate, because the chip's timing
  applies its own to the model. The layout is timed with the derate removed for them.
- The earliest and latest clock tree arcs are the earliest and latest arrival of the clock at any register or macro, at
  zero slew on the clock pin.

We judge every arc by the side on which it errs. A setup or hold arc, or a latest clock-to-output or clock tree arrival, that
is below the layout's hides a miss from the chip's timing, and so does an earliest arrival that is above it. On that side an
arc may differ from the layout only by the view's rounding to 0.01 ps (the port timing table has 0.001 ps). On the other side
the arc is pessimistic and costs the chip team margin, which we allow up to 2% of the period of the arc's clock: 17.8 ps for
clk_smp (16.7 ps at 1.2 GHz), 20 ps for clk_fab and 200 ps for scan_clk. That is how far the sign-off command lets a recorded
slack move, so a view that wastes more than that is flagged. The minimum period and pulse width of the clock pins come from
the registers' own checks and are not compared. Every port of the view must have its arcs in the layout, and every port that
the layout times must have its arcs in the view.

A Liberty arc cannot hold a false path or a maximum delay. The functional constraints put such exceptions on ``rst_smp_n``,
``rst_fab_n``, ``scan_in``, ``scan_out`` and ``test_domain``, so the check prints the arcs of these ports as notes and does
not judge them, but still fails if one of them is missing from the view. The chip team must take the functional timing of
these ports from the hand-off constraints, not from the view. In the release views both reset pins have hold arcs, although
the constraints declare their hold false, and their setup arcs carry no trace of the half-period bound.

``make handoff-sdc`` reads each mode's hand-off constraints and checks every clock (source port, period, waveform of half
the period, and setup and hold uncertainty) against the clock table of the sign-off configuration, and every port's input
or output delay against the port budgets there. A delay equals its budget, because both count from the clock at the block's
registers, and each must be tied to a register's clock pin. In shift every budget refers to scan_clk. Each port of the
table in "Interface of the interleave calibrator", section Ports, must have exactly the delays that its budget gives in that
mode and no others, every input the driving cell and every output the load of the sign-off configuration. The budgets of
`Constraints at the boundary`_ must equal those of the configuration. A line of the constraints that the check cannot read
fails it.

The views of release 1.5 pass the comparison. The largest differences of the judged arcs were:

====== ========================== ============================ ============================
Corner Arc                        Largest pessimism (ps)       Largest optimism (ps)
====== ========================== ============================ ============================
slow   setup                      6.575 (``in_valid``)         0.005 (``tap_data[32]``)
slow   hold                       0.005 (``tap_data[69]``)     0.005 (``tap_data[15]``)
slow   latest clock-to-output     0.556 (``out_data[37]``)     none
slow   earliest clock-to-output   0.007 (``out_data[45]``)     0.005 (``out_data[8]``)
slow   latest clock tree          none                         0.005 (clk_fab)
slow   earliest clock tree        0.005 (clk_smp)              none
fast   setup                      1.858 (``in_valid``)         0.005 (``in_data[17]``)
fast   hold                       0.005 (``tap_data[53]``)     0.005 (``tap_data[17]``)
fast   latest clock-to-output     0.259 (``out_data[37]``)     none
fast   earliest clock-to-output   0.030 (``out_data[19]``)     0.005 (``out_data[1]``)
fast   latest clock tree          0.004 (clk_fab)              0.001 (clk_smp)
fast   earliest clock tree        0.005 (clk_fab)              0.002 (clk_smp)
====== ========================== ============================ ============================

The setup arcs of ``in_valid`` and ``out_ready`` are the most pessimistic. Their paths share gates with the nets of
``in_ready`` and ``out_valid``, and the view times them with those outputs still at the last load point of their own tables
(46.08 fF) in place of the 4 fF of the constraints. Every latest clock-to-output is above the layout by a fraction of a
picosecond, for a cause that is not known. Among the noted ports, ``scan_out`` differs by at most 0.67 ps (slow) and the
setup arcs of ``scan_in`` by at most 0.005 ps.

The SPEF files are read by the target check and by the arc comparison, and compared with nothing.

Pin table
---------

``make doc-pins`` writes this table from the final DEF. Each port's clock comes from the port table of "Interface of the
interleave calibrator", section Ports, and its budget from the port budgets of the sign-off configuration, in functional mode
for the fast clocks and in shift for scan_clk. Width is the pin's extent along its edge, and x and y are its centre. Supply
pins are left out (see `Power`_). For the 1.2 GHz grade ``make g1200-doc-pins`` writes ``doc/pin_table_1200.csv``, which
differs from this table only in the clk_smp row's period of 833.333 ps.

.. csv-table:: Pins of the final layout
   :file: pin_table.csv
   :header-rows: 2
