Design review
=============

The plan was read twice by engineers who had no part in it, with only the requirements and the plan in hand. Each finding
below comes with the case that breaks the plan. The bench runs named here are the ``+test=`` runs of the top-level bench.
Where a run or check is not in place yet, the row says so.

First review
------------

==== ========================================================= ======== ================================================ ==============================================
Id   Failing case                                              Severity Fix                                              Test or run
==== ========================================================= ======== ================================================ ==============================================
R1   The residual pass was left out of the calibration time.   high     The formatter makes four residuals a cycle from  ``workload`` prints ``cal_cycles`` (1290 at
     One residual a cycle makes each table 256 cycles, and              a stepped line while the lanes run the next      four lanes) and fails over 1,700. The two-lane
     twelve tables take 3,072 cycles after the first fit.               pass.                                            figure rests on the reference model's
                                                                                                                         estimate (1,977 against 3,300), since the
                                                                                                                         bench cannot change ``INTERP_LANES``.
R2   The solver cannot fit a slice in 40 cycles at one add a   high     Window statistics once per run, a pipelined      ``backpressure`` holds ``out_ready`` low for
     cycle, falls behind the passes and overwrites unread               multiplier and a radix-4 divider (at most 36     300 to 600 cycles inside each pass and checks
     sums.                                                              cycles a slice), double-buffered sums, and a     every table word; every run compares offset and
                                                                        pass that waits for the solver.                  gain of every slice with the model.
R3   A reset of one domain leaves the other domain's port      high     Both pins are synchronized in both domains. The  ``reset_smp``, ``reset_fab`` and
     open while the logic behind it is in reset, so words are           links close on a clk_fab edge within four edges, ``reset_sweep``: the outbound checker fails any
     accepted and lost.                                                 and each domain enters reset only after that.    beat from the fourth clk_fab edge after a pin
                                                                                                                         falls until the links reopen. The crossings
                                                                                                                         check of a full sign-off has not run yet.
R4   Outbound words carry no framing, so after a cut the       high     A 4-bit type in every word, 15-bit residuals, an ``abort`` (abort in clear, accumulate, the
     corrector reads later headers as residuals.                        ABORTED status after a cut table and a RESET     ensemble pass, each interpolation pass and
                                                                        status first after reset.                        mid-table) and the reset runs; the outbound
                                                                                                                         checker parses every word of every run by type.
R5   Clock insertion over 350 ps with RVT clock cells across   high     SLVT clock cells, trunks on M6 and M7 with a     Not run yet: the first clock tree and the
     the 256 um reach.                                                  double-width rule, clock pins low on the west    project's skew and insertion script come with
                                                                        edge and a per-segment budget.                   the first full pass.
R6   A registered ``out_ready`` sends each word twice or       medium   ``out_ready`` loads the output register and      ``backpressure`` toggles ``out_ready`` every
     halves the link rate.                                              reads the FIFO directly.                         cycle and at random, and the checker finds no
                                                                                                                         lost or doubled word. Port timing: placed
                                                                                                                         timing in func and capture.
R7   Shift mode leaves the controllers' counters unclocked,    medium   clk_smp and clk_fab are defined in every mode,   The early sign-off run in CI on every landing
     and case analysis on ``scan_en`` hides shift hold from the         and the flow's SDC leaves ``scan_en`` and        (constraints, exceptions). Shift hold at FF
     flow.                                                              ``test_mode`` free.                              waits for the first routed sign-off.
R8   The histogram write latency was counted as seven cycles.  medium   Stages recounted: capture at edge 1, write at    The RTL assertion ``a_write_latency`` in
                                                                        edge 6.                                          hist_lane, active in every bench run.
R9   A 16 ns reset is shorter than the divider's fill, so      medium   Every valid bit is reset directly, unit gates    ``reset_sweep``: minimum-length resets alone and
     stale quotients could be written back.                             open during reset, and the minimum is derived    together at every offset across a transfer,
                                                                        from the synchronizers and the FIFO clear.       and during a run.
==== ========================================================= ======== ================================================ ==============================================

Second review
-------------

==== ========================================================= ======== ================================================ ==============================================
Id   Failing case                                              Severity Fix                                              Test or run
==== ========================================================= ======== ================================================ ==============================================
S1   A reset pin clears ``in_ready`` and ``out_valid``         high     No asynchronous clear remains. The pins are      The reset runs check that the links close by
     asynchronously, inside the neighbours' setup window, and           synchronized into clk_fab, the links close from  the fourth clk_fab edge and that no logic
     the flops that would do it need a clear that scan flops            ordinary flops, and the internal resets start    enters reset before; clocks and crossings in
     lack.                                                              only after the links are closed.                 sign-off once routed.
S2   The insertion fallback lets flops without a unit gate     high     The fallback is removed; the root gate stays in  The gate-level simulation of each controller
     see a free-running clock in capture, in both domains.              each controller.                                 through shift, capture and shift, with
                                                                                                                         ``test_domain`` at each value, is not written
                                                                                                                         yet.
S3   A corrector that holds ``out_ready`` low from cycle 416   high     A pass starts only when the solver has taken     ``backpressure`` holds ``out_ready`` low for
     to 816 lets the third pass overwrite sums the solver has           every sum that it will overwrite.                several hundred cycles in every pass and
     not read, and two slices get wrong tables silently.                                                                 compares every table word.
S4   A unit whose gate is closed never samples its             high     Every unit gate is forced open while its         Sign-off's gate-level runs start from random
     synchronous reset, so it keeps a random state from                 domain is in reset.                              states; the four-state simulation of the RTL
     power-up.                                                                                                           is not written yet.
S5   The residual of an empty code is undefined and can reach  medium   An empty code's residual is sent as 0, in the    The model's tests and the cases ``realistic``
     the corrector as -256 LSB.                                         specification, the model and the formatter.      and ``window_empty_codes`` (empty codes at
                                                                                                                         both ends), compared word for word.
==== ========================================================= ======== ================================================ ==============================================
