First placement and the placed-design guard
===========================================

The first placement ran at four lanes on the floorplan of the specification: 203.04 x 126.90 um (1.6:1), 52% start
utilization, the histogram macros in one row in slice order and the ensemble macro at the north edge. Flops were swapped to
scan flops after the floorplan and stitched into 14 clk_smp chains of 887 or 888 flops and 2 clk_fab chains of 240 or 241
flops after a first global placement. 67 flops stay off the chains: 10 in the clock controllers, 21 in the reset wrappers
and 36 synchronizer stages.

Placed timing at SS with ideal clocks, scan flops, clock gates, 5% derates and the setup uncertainty:

======= ========== ========== =========
Mode    WNS (ps)   TNS (ps)   Hold (ps)
======= ========== ========== =========
func    -7.6       -7.6       -6.7
capture -6.7       -6.7       -6.7
shift   663.6      0          -6.7
======= ========== ========== =========

The one failing endpoint was the saturation flag of histogram lane 1, under 1% of the period, so placed timing was within
the plan's 5% and we went on to the clock tree. Hold before the tree needs no action.

The first run of the placed-design guard (``make guard``) failed on 2,178 unconnected supply pins. They belonged to the
1,092 buffers of the scan-enable tree and to the repair buffers of the placement stage, which were added after the power
grid had connected every cell. Placement now runs ``global_connect`` at its end, and the guard passes. The same tree had
given a buffer and its output net one name, which stopped sign-off's netlist reader in the crossings and structure checks;
the nets now carry their own names.

At three lanes, on the rebuilt layout of ``make signoff`` (``make timing`` on its placed database, ideal clocks), placed
setup slack is +17.6 ps in func and capture and +661.6 ps in shift, with hold at -6.7 ps before the tree, so placement
meets the clock before routing starts.
