Design review
=============

The plan was reviewed twice against the requirements before the RTL was written, each time with only the requirements and the
plan in hand. Each finding below comes with the case that breaks the plan. The bench runs named here are the ``+test=`` runs
of the top-level bench. Where a run or check is not in place yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 33

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The residual pass was left out of the calibration time. One residual a cycle makes each table 256 cycles, and twelve tables take 3,072 cycles after the first fit.
     - high
     - The formatter makes four residuals a cycle from a stepped line while the lanes run the next pass.
     - ``workload`` prints ``cal_cycles`` (1481 at three lanes) and fails over 1,700. The four- and two-lane figures rest on the model's estimates (1,308 and 1,977), since the bench cannot change ``INTERP_LANES``.
   * - R2
     - The solver cannot fit a slice in 40 cycles at one add a cycle, falls behind the passes and overwrites unread sums.
     - high
     - Window statistics once per run, a pipelined multiplier and a radix-4 divider (at most 36 cycles a slice), double-buffered sums, and a pass that waits for the solver.
     - ``backpressure`` holds ``out_ready`` low for 300 to 600 cycles inside each pass and checks every table word; every run compares offset and gain of every slice with the model.
   * - R3
     - A reset of one domain leaves the other domain's port open while the logic behind it is in reset, so words are accepted and lost.
     - high
     - Both pins are synchronized in both domains. The links close on a clk_fab edge within four edges, and each domain enters reset only after that.
     - ``reset_smp``, ``reset_fab`` and ``reset_sweep``: the outbound checker fails any beat from the fourth clk_fab edge after a pin falls until the links reopen. The crossings check of the first full sign-off passes with the reset pins as synchronizer crossings in func.
   * - R4
     - Outbound words carry no framing, so after a cut the corrector reads later headers as residuals.
     - high
     - A 4-bit type in every word, 15-bit residuals, an ABORTED status after a cut table and a RESET status first after reset.
     - ``abort`` (abort in clear, accumulate, the ensemble pass, each interpolation pass and mid-table) and the reset runs; the outbound checker parses every word of every run by type.
   * - R5
     - Clock insertion over 350 ps with RVT clock cells across the 256 um reach.
     - high
     - SLVT clock cells, trunks on M6 and M7 with a double-width rule, clock pins low on the west edge and a per-segment budget.
     - ``runs/04_first_full_pass.rst``: the first tree missed (392 ps, 80 ps of skew) with the unit gates left by their enable logic; with the gates among their registers and a leaf buffer per macro, ``make own-checks`` measures 301 ps and 32 ps for clk_smp and 210 ps and 23 ps for clk_fab at the slow corner, macros counted. The trunk (139 ps) and leaves (107 ps) miss their shares of the per-segment budget while the total fits.
   * - R6
     - A registered ``out_ready`` sends each word twice or halves the link rate.
     - medium
     - ``out_ready`` loads the output register and reads the FIFO directly.
     - ``backpressure`` toggles ``out_ready`` every cycle and at random, and the checker finds no lost or doubled word. Port timing: placed timing in func and capture.
   * - R7
     - Shift mode leaves the controllers' counters unclocked, and case analysis on ``scan_en`` hides shift hold from the flow.
     - medium
     - clk_smp and clk_fab are defined in every mode, and the flow's SDC leaves ``scan_en`` and ``test_mode`` free.
     - The early sign-off run in CI on every landing (sdc, constrained, exceptions). The first routed sign-off passes slack in all three modes at SS and FF, shift hold at FF included (10.1 ps), after the flow was made to time shift at the fast corner (``runs/04_first_full_pass.rst``).
   * - R8
     - The histogram write latency was counted as seven cycles.
     - medium
     - Stages recounted: capture at edge 1, write at edge 6.
     - The RTL assertion ``a_write_latency`` in hist_lane, active in every bench run.
   * - R9
     - A 16 ns reset is shorter than the divider's fill, so stale quotients could be written back.
     - medium
     - Every valid bit is reset directly, unit gates open during reset, and the minimum is derived from the synchronizers and the FIFO clear.
     - ``reset_sweep``: minimum-length resets alone and together at every offset across a transfer, and during a run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 33

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A reset pin clears ``in_ready`` and ``out_valid`` asynchronously, inside the neighbours' setup window, and the flops that would do it need a clear that scan flops lack.
     - high
     - No asynchronous clear remains. The pins are synchronized into clk_fab, the links close from ordinary flops, and the internal resets start only after the links are closed.
     - The reset runs check that the links close by the fourth clk_fab edge and stay closed until both domains are out of reset. The crossings and clocks checks of the routed sign-off pass. That no domain enters reset before the links close rests on the reset chains' lengths (six clk_smp edges against four clk_fab edges); the bench cannot see it at the ports.
   * - S2
     - The insertion fallback lets flops without a unit gate see a free-running clock in capture, in both domains.
     - high
     - The fallback is removed; the root gate stays in each controller.
     - ``make own-checks`` (clock pulses): on the routed netlist, each controller through shift, capture and shift with ``test_domain`` at each value gives exactly one launch and one capture pulse of full width in its own domain and none in the other. The bench run ``capture`` checks the same at the ports.
   * - S3
     - A corrector that holds ``out_ready`` low from cycle 416 to 816 lets the third pass overwrite sums the solver has not read, and two slices get wrong tables silently.
     - high
     - A pass starts only when the solver has taken every sum that it will overwrite.
     - ``backpressure`` holds ``out_ready`` low for several hundred cycles in every pass and compares every table word.
   * - S4
     - A unit whose gate is closed never samples its synchronous reset, so it keeps a random state from power-up.
     - high
     - Every unit gate is forced open while its domain is in reset.
     - ``make own-checks`` (unknown outputs): a four-state RTL run in which no control output is unknown after reset, through a run cut by a reset of both pins. Sign-off's gate-level runs start from random states.
   * - S5
     - The residual of an empty code is undefined and can reach the corrector as -256 LSB.
     - medium
     - An empty code's residual is sent as 0, in the specification, the model and the formatter.
     - The model's tests and the cases ``realistic`` and ``window_empty_codes`` (empty codes at both ends), compared word for word.

1.2 GHz grade
-------------

Release 1.2 lays out release 1.1's RTL anew with clk_smp at 1.2 GHz, in release 1.0's outline and pin order
("Specification of the interleave calibrator", section Speed grades). Each row below is a case that breaks the grade's plan,
worked against release 1.1's layout and the project's own checks. The grade's closure record, ``runs/11_grade_1200.rst``,
gives the outcome of each row.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 33

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The hand-off tables and the own checks still carry release 1.0's period. The pin table's clk_smp row is written from 1.0's configuration when none is passed, the exception table holds bounds of 444 and 888 ps, the hand-off SDC check reads 1.0's configuration and design description, and the controller simulation expects pulses 888.889 ps apart. Each of them would fail a correct grade, or pass a grade that still holds 1.1's constraints.
     - high
     - Every own check and view writer takes the configuration, design description and periods of the build that it judges, passed by make.
     - Each check run on the grade with 1.1's figures in place, which must fail (its bad case), and ``make own-checks`` on the grade's layout.
   * - G2
     - Closure at 833.333 ps against the routing and area margins. Release 1.1's layout has +26.7 ps of setup slack at 888.889 ps, which is about -27 ps routed and -36 ps placed at 833.333 ps. The start utilization band of 51 to 53% lets cell area grow by only about 3%, and release 1.0 reached zero global-route overflow only at chosen repair margins, so broad upsizing and buffering can reopen the congestion.
     - high
     - Vt and size are chosen per path for 833.333 ps before anything is added: synthesis reads the grade's constraints, which keeps most footprints and leaves SLVT far under its cap of 35% (6.7% of the cells of release 1.1's layout). Repair sizes and buffers only the paths that a report still shows short.
     - The grade's closure record, ``runs/11_grade_1200.rst``.
   * - G3
     - A target missed at 833.333 ps leaves the grade without SIGNOFF PASS.
     - low
     - A path that cannot meet 833.333 ps even with every cell SLVT, or a target missed after three well-founded attempts, is listed in ``signoff/pending`` with its figure and cause. The grade then ships as SIGNOFF OPEN, the README says that it is not signed off, and no ``--release`` is claimed for it. Releases 1.0 and 1.1 must still pass.
     - The release outcome in the README and in ``runs/11_grade_1200.rst``.
   * - G4
     - Useful skew cannot close the interpolation divider. Its 17 restoring stages are equal and all sit near the worst slack, so moving about 27 ps into each stage takes about 16 x 27 ps of skew along the chain, against 43 ps of insertion headroom and 49 ps of skew headroom.
     - low
     - The divider is closed with cells. Useful skew is used only at endpoints that end a single stage.
     - The divider rows of ``runs/11_grade_1200.rst``.

Release 1.3
-----------

Release 1.3 lays out the 1.2 GHz grade again with spare-cell clusters in its base layers, and then changes that base in
metal alone so that a STATUS write in the idle state clears the drop count. Each row below is a case that breaks the
release's plan, worked against the grade's layout, release 1.1's ECO and the sign-off command's help. The release's record,
``runs/12_release_1_3.rst``, gives the outcome of each row.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 33

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The ``[frozen]`` table kept placement, clock tree, ports, pins, pin order and outline, but not the base layers.
       Placement and the cell figures compare only cells with signal pins, so fill, taps and decaps go unjudged: release
       1.1's ECO removed 31 fill cells and added 36, and its ``frozen`` check passed. Holding the router's layers (M2 to M7)
       would fail a correct change, because every via to a spare's M1 pin draws an M1 enclosure.
     - high
     - ``keep`` includes ``base_layers``, and the ``layers`` key holds every layer that the change does not use. The change
       aims at M1 to M4 and their vias. The four cell goals stay at zero, and the project adds no layer comparison of its
       own.
     - Release 1.3's ``frozen`` check in the release run, with ``base_layers`` kept and the ``layers`` key set.
   * - S2
     - The plan counted 4 to 12 gates for the change, but the next state of every drop-count bit changes. Moving each
       replaced gate's loads to a spare takes a new driver per bit, and two gates wherever the complement net is missing,
       about 18 gates from four clusters. The cluster mix and the bound on rerouted nets would have rested on a count
       wrong by up to a factor of two.
     - high
     - The clear enters through the reset. Where the synchronized reset is an input of its own in the drop count's logic,
       that pin moves to one new net carrying reset or clear, and the clear decode takes a few gates from the nearest
       cluster. The count is confirmed on the base netlist (below), and the bound on rerouted nets is set from it.
     - The ECO stage's edit list and the ``frozen`` figures of the release run (no cell added, removed, resized or moved,
       rerouted nets within the bound), and the bench's clear cases on the final netlist.
   * - S3
     - Listing the spares' constant outputs and open pins under ``[[allow]]`` matches nothing, because in the ``structure``
       check those items name ports of the block, and an entry that matches nothing fails. Both the base and release 1.3
       would fail.
     - low
     - Nothing is listed for the spares.
     - The ``structure`` check of the base and of release 1.3 in the release run.
   * - S4
     - Plain spare flops on the clk_smp root serve only ungated clk_smp logic. The link registers of the east column are on
       clk_fab, a register of a gated unit would see the free-running root, and a used plain flop is a register off the
       chains, which breaks full scan.
     - low
     - Every spare flop is the chains' scan flop type with its scan enable on ``scan_en``, and the clusters beside the link
       logic carry a clk_fab flop. A change that uses a spare flop stitches it into the nearest chain of its domain in the
       same metal change, and a gated unit's register takes its enable as a data mux.
     - Scan shift through every chain on release 1.3's layout (own checks), and the floorplan check's spare grid
       by domain.

We checked the counts of S2 on the grade's synthesis before the spares were sized (``scripts/spare_edits.py --taps``).
The synchronized reset enters the drop count's cone at 10 pins of 10 gates, not at the last gate of each of the 8 bits.
Those pins sit on two buffered copies of the reset, whose wires reach M6 and M7, so moving the pins would reroute them and
change the layers that the change must hold. The base therefore gives the 10 pins a driver of their own, a buffer behind
an AOI21 hook whose B input is the reset and whose A inputs are tied low. The clear then takes 3 spare gates (2 NAND2 and
1 NOR2) into the hook's two A inputs, and every input it needs is a net that the base already has: the address 3 decode,
execute, idle and two partial decodes of the opcode. The bound of 11 rerouted nets in release 1.3's goals is the count of
that edit list.
