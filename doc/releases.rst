Releases
========

These are the release notes of ``interleave_cal`` up to release 1.4, newest first, with the targets table as it stood at
release 1.2; release 1.4's figures stand beside 1.5's in the README. Each release names its commit, its sign-off verdicts
and what it left open, and is built from its own commit. Release 1.4 laid the 1.2 GHz grade out anew
from its mended sources, so the layouts of 1.0 to 1.3 and the ECO stages behind 1.1 and 1.3 are no longer part of the
build. Release 1.5 is release 1.4's layout changed in metal, so 1.4's layout is built again as its base.

Release 1.4
-----------

.. figure:: layout_1400.png

   Release 1.4's routed block (``make r14-picture``, scaled to 640 pixels across).

- Commit ``6ea5cd3``, run 20: SIGNOFF PASS, also with ``--release``. Record: ``runs/13_release_1_4.rst``.
- Release 1.3's sources with ``eco/release_1_4.patch``, laid out once as the 1.2 GHz grade with its 61 spare clusters.
  The patch mends four faults that every release up to 1.3 has, each with a bench run that fails on 1.3's RTL:
  - after a run whose last pass is all masked, the fit solver's ``pass_consumed`` was left high behind the closed gate
    and counted into the next run, which then sent wrong fits or never ended; a run now ends only once the solver is
    idle;
  - a DONE or ABORTED word owed while another waited was lost; a run command now waits while such a word is owed
    (interface note, Flow control);
  - status words showed the fields of commands behind their event; each now takes them at its event;
  - a reply that waited through the last table left before DONE; the end of the last table in the tables phase now
    keeps the boundary closed until DONE is owed.
- Constraints: capture times ``scan_en``'s fall to every SE pin, unit gate test enable and synchronizer within three
  clk_smp periods of the pin, and the reset pins' bound counts without clock latency, as the specification gives it.
- Setup +32.9 ps (func, capture) and +316 ps (shift), hold +8.8 ps (FF), 60,208 cells, 128.7 mW, static drop 2.36%.
  The ``clk_smp`` tree at sign-off: controller 91.0 ps (budget 100), trunk 121.3 (120), gate 45.2 (35), leaves 57.0
  (70), ungated 180.3 (190).
- Left open: the trunk and gate shares above (one gate, ``unit_gate_copy_43``, drove 23 fF with a leaf 46 um south of
  it); the flow's repairs do not see the ``scan_en`` fall bound; 3 tracks of global-route overflow after repair; the
  release 1.2 items; no bench run checks a status word's saturation flags after its event. A reply could still pass
  DONE where the run's last passes hold only masked slices, since ``done_owed`` was raised in the tables phase alone;
  release 1.5 mends that and the gate share.

Release 1.3
-----------

.. figure:: layout_1300.png

   Release 1.3's routed block (``make eco13-picture`` at ``371cb3a``, scaled to 640 pixels across).

- Commit ``371cb3a``, run 18 of ``runs/README.rst``: SIGNOFF PASS for 1.0, 1.1, the base
  (``signoff/interleave_cal_1200.toml``) and 1.3 (``signoff/interleave_cal_1200_eco.toml``), each with ``--release``.
  Record: ``runs/12_release_1_3.rst``.
- The base is the 1.2 GHz grade laid out again with 61 spare-cell clusters in its base layers (854 cells, 88.0 um2, none
  farther than 13.0 um from any site), a hook on the drop count's reset pins, and a rebuilt ``clk_smp`` tree.
- Release 1.3 changes the base in metal alone, so that a STATUS write in idle clears the drop count
  (``eco/drop_count_clear.patch``, applied after ``eco/fit_window_reset.patch``). Three spares and the hook's two tied
  inputs carry the change. No cell is added, removed, resized or moved, 11 nets are rerouted on M1 to M4, and every wire
  on V4 and above is held (``frozen``).
- Setup +25.3 ps and hold +9.2 ps at 833.333 ps, 59,148 cells, 128.7 mW, static drop 2.37%. The ``clk_smp`` tree at
  sign-off: controller 98.2 ps (budget 100), trunk 125.6 (120), gate 36.0 (35), leaves 70.0 (70), ungated 181.8 (190).
- Left open: the trunk and gate shares above; the fit squares bit 15 mutant, no double-width rule on the M6 and M7
  trunks, no timing exception in the Liberty views and the reply-against-abort order, as at release 1.2; and the scratch
  router's 10 markers at the branch pins of the metal change, which the spliced layout's own check and sign-off's DRC do
  not find. Four faults of every release up to 1.3 and two weak constraint bounds were found after it and are mended in
  release 1.4.

Release 1.2
-----------

At release 1.2 the block was signed off in release 1.1 and release 1.2 (the 1.2 GHz grade). ``make signoff`` from a clean
checkout of commit ``11b9a17`` rebuilds release 1.0, then release 1.1 on its database, then the 1.2 GHz grade from the 1.1
sources, and gives SIGNOFF PASS for all three (29, 30 and 29 checks passed, the rest not applicable). The project's own
checks pass on all three layouts. The release check (``--release``) on the same build gives SIGNOFF PASS for all three
configurations (30, 31 and 30 passed, the record check included).

.. figure:: layout_1200.png

   The 1.2 GHz grade's routed block, in the same outline, pin order and macro places as release 1.0 (``make g1200-images``,
   scaled to 640 pixels across).

Targets and results at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column comes from one run of ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean checkout: the 1.1 column from
run 12 of ``runs/README.rst`` at ``3a5fc36``, the 1.2 column from run 16 at ``11b9a17``, which rebuilt 1.0 and 1.1 with the
same figures (all in ``runs/signoff.csv``). Each is the figure of the layout that is handed off for that grade. Release 1.0's
figures equal 1.1's to the last digit except where a row says otherwise. "sign-off" names a check of ``signoff run`` with the
grade's configuration (``signoff/interleave_cal_eco.toml``, ``signoff/interleave_cal_1200.toml``) in that run, and
``make own-checks`` the project's own checks, which the same target ran on the same layout. SRAM timing and power rest on
typical-only Liberty with a 10% derate, so every figure that involves a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 16 24 24 18

   * - Target
     - Limit
     - 1.1, 1.125 GHz (run 12)
     - 1.2, 1.2 GHz (run 16)
     - Source
   * - Setup slack, SS, 5% OCV, every mode
     - >= 0 at the grade's ``clk_smp`` period and 1000 ps
     - +26.7 ps (func, capture), +417 ps (shift)
     - +28.5 ps (func, capture), +339 ps (shift)
     - sign-off ``slack``
   * - Hold slack, SS and FF, every mode
     - >= 0
     - +9.9 ps (FF), +32.6 ps (SS)
     - +9.7 ps (FF), +27.2 ps (SS)
     - sign-off ``slack``
   * - Skew per domain, macros counted
     - 80 ps
     - 31.2 ps ``clk_smp``, 5.1 ps ``clk_fab``
     - 39.7 ps ``clk_smp``, 27.7 ps ``clk_fab``
     - ``make own-checks``
   * - Insertion per domain, controller included
     - 350 ps
     - 306.8 ps ``clk_smp``, 213.6 ps ``clk_fab``
     - 297.7 ps ``clk_smp``, 222.7 ps ``clk_fab``
     - ``make own-checks``
   * - ``clk_smp`` tree segments, SS: controller, trunk, gate, leaves, ungated
     - 100, 120, 35, 70, 190 ps
     - 71.1, 141.8, 28.7, 108.7, 223.2 ps (tree stage)
     - 104.2, 115.5, 36.5, 76.1, 185.1 ps (sign-off layout)
     - tree report, ``make own-checks``
   * - Clock slew at registers, TT
     - 60 ps
     - 30.4 ps
     - 27.1 ps
     - sign-off ``clocks``
   * - Outline
     - rectangle 1.6:1, long side south; die at most 24,260 um2
     - 196.992 x 123.120 um, 1.600:1, 24,254 um2
     - the same
     - sign-off ``goals``, ``make own-checks``
   * - Start utilization
     - 52% (own check: 51 to 53%)
     - 51.9% (55.2% after routing)
     - 52.3% (55.8% after routing)
     - ``make own-checks``, sign-off ``placement``
   * - Pins
     - data south on M5/M7, clocks, resets and test west on M4/M6
     - as required, in the neighbours' order (``doc/pin_table.csv``)
     - every pin where 1.0 has it (``doc/pin_table_1200.csv``)
     - ``make own-checks``, sign-off ``rebuilt``
   * - Routing
     - M1 to M7 for signals
     - M2 to M7, 0 router violations, global routing without overflow (1.0)
     - M2 to M7, 0 router violations, global routing without overflow
     - sign-off ``routing``, router log
   * - DRC and LVS
     - no class beyond a stock block's
     - 0 violations; pins and ports on their nets
     - the same
     - sign-off ``drc``, ``lvs``
   * - SLVT share
     - 35%
     - 6.7% (3,836 of 57,230 cells)
     - 8.6% (4,983 of 57,882 cells)
     - ``make own-checks``
   * - Static IR drop
     - 3% per rail
     - 2.26% (15.8 mV) at 121.3 mW, with the chip feed below
     - 2.37% (16.6 mV) at 127.9 mW, the same feed
     - sign-off ``ir``, ``power``
   * - Sample to SRAM write
     - 6 cycles
     - 6 (RTL assertion in every bench run)
     - 6, at 833.333 ps
     - sign-off ``bench``
   * - ``cal_cycles``
     - 1,700
     - 1,481 (1,481 to 1,482 over the runs)
     - 1,497
     - sign-off ``bench``, ``goals``
   * - Synthesized cells
     - about 50,000
     - 48,194 (1.0: 48,386)
     - 49,236
     - sign-off ``size``
   * - Scan chains
     - 16 (14 ``clk_smp``, 2 ``clk_fab``)
     - 16, 788/787 and 241/240 flops, all shift
     - the same
     - ``make own-checks``
   * - Controller pulses
     - one launch, one capture per trigger
     - as required, none in the other domain
     - as required, 833.333 ps apart
     - ``make own-checks``
   * - Mutants, coverage
     - 85% and 70%; 90%
     - 96.7% and 100%; lines 100%, branches 99.8%
     - the same
     - sign-off ``mutants``, ``coverage``
   * - Change from 1.0
     - the ECO's own goals
     - 1 cell added, 1 removed, 0 resized, 0 moved, 13 nets rerouted
     - a new layout in 1.0's outline, pins and macro places
     - sign-off ``frozen``, ``goals``
   * - Hand-off views
     - arcs and constraints as timed and specified
     - no arc optimistic by over 0.01 ps or pessimistic by over 2% of its period; SDC as specified
     - the same, against the grade's constraints
     - ``make own-checks``

The block's figures hold only with the chip feeding its M9 straps as the integration notes describe: bumps 40 um apart for
each rail with a row over the macro row. Sign-off counts each histogram macro at its Liberty power plus the specification's
2.0 mW, so almost all of the current is drawn in the macro row. With the bumps 50 um apart the drop was 3.1 to 3.8% on an
earlier layout (``runs/05_static_drop.rst``), over the limit.

Release notes of 1.2
~~~~~~~~~~~~~~~~~~~~

- Commit: ``11b9a17``. Sign-off verdicts in run 16 (``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean checkout):
  release 1.0 (``signoff/interleave_cal.toml``) SIGNOFF PASS, 29 passed; release 1.1 (``signoff/interleave_cal_eco.toml``)
  SIGNOFF PASS, 30 passed; the 1.2 GHz grade (``signoff/interleave_cal_1200.toml``) SIGNOFF PASS, 29 passed. The own checks
  pass on all three layouts. Release checks (``--release``) on the same build: SIGNOFF PASS for each, 30, 31 and 30 passed,
  each record check within 2% of ``runs/signoff.csv``.
- What it is: release 1.1's RTL, bench and cases, laid out anew with ``clk_smp`` at 833.333 ps (1.2 GHz) in 1.0's outline,
  pin order and macro places, with the same chip feed. Its pin table, ``doc/pin_table_1200.csv``, equals 1.0's but for the
  clock's period, which an own check holds. ``make g1200-release`` builds it into ``build/g1200`` with the settings of
  ``flow/g1200.mk``, and ``constraints/grade.sdc`` derives every figure that follows the period (25 ps of uncertainty,
  test-port bounds of 833 ps, crossing bounds of 416 ps).
- How it closed (``runs/11_grade_1200.rst``): 1.1's netlist placed at 833 ps missed in the interpolation divider (-12.5 ps
  over 296 endpoints) and the ensemble pass (-7.0 ps). Synthesis against the grade's constraints chose faster cells on
  those paths, and the flow's usual repair mended the rest. No useful skew, no macro move and no RTL change.
- Cost against 1.1: 2.2% more synthesized cells (49,236), 1.1% more placed cells (57,882), 1.5% more cell area
  (8,709 um2), SLVT share 8.6% against 6.7%, workload power 127.9 mW against 121.3 mW, and static drop 2.37% against 2.26%.
- The clock tree is planned against the segment budget: each unit gate is copied until a copy clocks at most 128
  registers (87 copies, ICGx5), and the ``clk_smp`` controller stands 0.65 of the way from its corner pin to the middle of
  its clock pins. The trunk (115.5 ps) and ungated path (185.1 ps) now fit, against 141.8 and 223.2 ps in 1.1.
- Closed with 1.2: every own check and view writer judges a build by its own configuration, design description and
  periods, and each was seen failing on the grade with 1.1's figures in place; the exception table gives each bound per
  grade; the grade's pin table is held to 1.0's; CI checks the grade; the specification has a section on speed grades
  with the crossing bound and its margins at each grade; the tree report is written at sign-off too.
- Open, with figure and cause:

  - Three of the ``clk_smp`` tree's shares are still over at sign-off while the total fits (297.7 ps of 350): controller
    104.2 ps (budget 100), because the pin sits in the corner and the root wire to the moved controller is about 100 um;
    gate 36.5 ps (35), at the most heavily loaded copy; leaves 76.1 ps (70), because the copies nearest the controller get
    the balancing delay below the gate and each macro's clock pins hang one buffer below their leaf.
  - 1.1's open items that are not about the ECO hold here too: the fit square bit 15 mutant survives (29 of 30 caught),
    M6 and M7 have no double-width rule, the Liberty views carry no timing exception, and the reply-against-abort order
    follows the formatter's credit timing.

- Not checked: the macros' timing and power come from typical-only Liberty, as for 1.0 and 1.1. Larger clock gates, a
  hand-placed buffer on the root wire and moving the balancing delay above the gates were not tried.

Release 1.1
-----------

- Commit: ``3a5fc36``. Sign-off verdicts in run 12: release 1.0 (``signoff/interleave_cal.toml``) SIGNOFF PASS, 29 passed;
  release 1.1 (``signoff/interleave_cal_eco.toml``) SIGNOFF PASS, 30 passed, its ``frozen`` and ``goals`` checks included.
  Release checks (``--release``) on the same build: SIGNOFF PASS for both, 30 and 31 passed, each record check within 2%
  of ``runs/signoff.csv``.
- The change: ``FIT_WINDOW`` resets to codes 0 to 254 (0x0000FE00; 1.0 reset to 0x0000FF00). Every unmasked slice counts
  exactly ``SAMPLE_COUNT`` samples, so code 255 carries an error of zero whenever it holds samples, as it does when the
  input over-ranges, and the 1.0 default fit took that point at x = 127. In the reference model it pulls each slice's line
  toward zero at code 255 (``runs/10_release_1_1.rst``). A written window works as before.
- How it is built: the RTL, model, bench and case changes are one patch, ``eco/fit_window_reset.patch``, which make applies
  to a copy under ``build/eco/src``; main keeps the 1.0 sources. The ECO stage (``flow/eco_function.tcl``) starts from the
  1.0 final database: it replaces the one gate in front of ``u_dec.window_hi[0]``'s data pin, legalizes the new gate with
  every other cell locked, reroutes the nets whose pins changed and fills the gaps. No placement, clock tree or full route
  runs.
- Closed with 1.1: the hand-off views are checked (``make own-checks``): each Liberty port arc against the layout's timing
  at its corner, and the hand-off constraints of each mode against the specification, each with a bad case. The fit
  solver's clock gate enable stuck at 1 is caught at the ports by the order of a reply against an abort, which the
  interface note now gives (``runs/08_mutant_survivors.rst``). The interface note's sign of the correction is fixed: the
  corrector adds offset, gain and residual.
- Open, with figure and cause:

  - One mutant of the default draw survives (29 of 30 caught, bar 26): bit 15 of the fit squares stuck at 0, which
    never reach 32,768. No proof was run on it.
  - The per-segment clock budget of the specification is missed in its shares while the total fits, as at 1.0: at the
    clock-tree stage, ``clk_smp`` at the slow corner has a trunk of 141.8 ps (budget 120), leaves of 108.7 ps (70) and an
    ungated path of 223.2 ps (190), with 309.7 ps of insertion against 350. The ECO did not touch the tree.
  - ASAP7 M6 and M7 have no double-width rule, so clock trunks carry double spacing only.
  - The Liberty views carry no timing exception, so the reset, scan and ``test_domain`` ports' arcs are reported, not
    judged; the chip takes those ports' timing from the hand-off constraints.
  - The order of a reply against an abort with 16 outbound words waiting, which the bench now checks, follows the
    formatter's credit timing behind its clock gate, so a later change there must change the interface note with it.
  - The zero-overflow margin of 1.0's global routing stays thin, as at 1.0; the ECO's incremental route reported none.

- Not checked: the macros' timing and power come from typical-only Liberty. The survivors' reasons rest on reading the
  RTL, not on proofs; the seed 3 draw still leaves the eight listed in ``runs/08_mutant_survivors.rst``.

Release 1.0
-----------

Release 1.0 is rebuilt by the first half of ``make signoff`` on any later commit, since its RTL, flow and constraints stay
as they were (``make gds handoff`` alone builds it to GDS and the hand-off views). In run 12 its figures are those of the
targets table above but for the synthesized cells (48,386), since the bench and the view checks added with 1.1 run on it
too. The list below is that of the 1.0 release.

.. figure:: layout.png

   The routed block of release 1.0, 197.0 x 123.1 um, which release 1.1 changes by one gate: the twelve histogram macros in
   slice order above the tap pins of the south edge, the ensemble macro at the north edge, and the link pins at the east
   end of the south edge.

- Commit: ``ac849ff``. Sign-off verdict: SIGNOFF PASS, 29 passed, not applicable: frozen, antenna (the kit has no antenna
  rules), levels, faults, record (written by ``--record``). Release check (``--release``) on the same build: SIGNOFF PASS,
  30 passed, the record check within 2% of ``runs/signoff.csv``.
- Closed: specification, interface, integration notes with the pin table, the exception table of every mode and a line
  per hand-off view, the design review; RTL at full size with ``INTERP_LANES`` = 3 (frozen since ``6040807``, with one
  assertion added since in ``ed42327``); the 12-run bench; constraints of the three modes with a reason for each
  exception; the flow from synthesis to GDS and the hand-off views; the outline fixed at the figures derived at the RTL
  freeze; global routing without overflow (``runs/07_route_overflow.rst``); ``signoff/pending`` is empty.
- Open, with figure and cause:

  - Two mutants of the default draw survive (28 of 30 caught, bar 26): the fit solver's clock gate enable stuck at 1,
    which changes no cycle that the interface defines, and bit 15 of the fit squares stuck at 0, which never reach
    32,768. Seeds 2 and 3 leave 1 and 3 of 30 and 3 and 5 of 20 in control logic, each with its reason in
    ``runs/08_mutant_survivors.rst``. No proof was run on them.
  - The fit solver's gated clock is checked to stop while it has no work only by an RTL assertion, which every bench run
    evaluates but sign-off's mutant build leaves out, so its mutant stays a survivor there.
  - The per-segment clock budget of the specification is missed in its shares while the total fits: at the clock-tree
    stage of this run, ``clk_smp`` at the slow corner has a trunk of 141.8 ps (budget 120), leaves of 108.7 ps (70) and an
    ungated path of 223.2 ps (190), with 309.7 ps of insertion against 350 (flow log of the clock-tree stage).
  - ASAP7 M6 and M7 have no double-width rule, so clock trunks carry double spacing only.
  - Global routing ends without overflow on this netlist, but other repair margins gave one to five tracks again beside
    the supply strap columns above the histogram row, so the margin is thin.

- Not checked: the Liberty views' arcs against the sign-off slack, and the port delays and clocks of the hand-off SDC.
  The macros' timing and power come from typical-only Liberty. The mutant survivors' reasons rest on reading the RTL,
  not on proofs.
