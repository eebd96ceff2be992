Rebuild from a clean tree and the whole sign-off
================================================

``make signoff`` deleted every result, rebuilt the design from synthesis to GDS and the hand-off views at commit
``452c7cc``, and ran the sign-off command and the project's own checks. Every check passed but one::

    FAIL  gatesim      23 of 24 items passed, 1050 s
            fail final/test=capture: fails from seed1, seed2, seed3, ones: BENCH FAIL at 218.116 ns:
            bench.out_data changed from 40100000000007e2 to dfffdfffffdfaf56 without a transfer

The bench left test mode by dropping ``test_mode`` 4 ns before ``scan_en``. In the RTL that gap is harmless, but in the
routed netlist ``scan_en`` selects every scan flop's scan input, and for those 4 ns the functional clocks ran again and
shifted the chains into the outbound register. The bench now drops both pins at one time, which neither triggers another
capture nor lets a flop take its scan input. Nothing in the layout changed.

The sign-off command then ran again on the same layout with the corrected bench (``signoff run
signoff/interleave_cal.toml -j 10 --record``, 23 minutes)::

    PASS  slack        54 of 54 items passed, 449 s
    PASS  clocks       21 of 21 items passed, 878 s
    PASS  ir           2 of 2 items passed, 1113 s
    PASS  mutants      2 of 2 items passed, 1232 s
    PASS  gatesim      24 of 24 items passed, 1358 s
    SIGNOFF PASS interleave_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup slack 27.5 ps, hold slack 10.5 ps, clock latency 276 ps and skew 23 ps
by sign-off's own measure, drop 2.25%, power 121.3 mW, 57,221 placed cells in a core of 23,567 um2 (55.2%). The own
checks of the ``make signoff`` run passed on this layout: the 16 chains shift, the controllers give one launch and one
capture pulse per trigger in their own domain alone, no control output is unknown after reset, and every target of the
requirements that sign-off does not measure holds (insertion 308.1 ps and skew 31.5 ps for clk_smp, 216.9 ps and 7.1 ps
for clk_fab, SLVT 6.6%, start utilization 51.9%).

Not checked: global routing still ends with 3 tracks of overflow on 3 edges beside the core's supply straps, 2 after the
repair's incremental routing, while detailed routing is clean; antenna rules, which the kit does not have.
