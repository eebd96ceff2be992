# A copy of the flow constraints with a bound that times no path: scan_en's delay on scan_clk,
# whose group is exclusive with clk_smp, into a clk_smp synchronizer.
source constraints/interleave_cal.sdc
set_max_delay 400 -from [get_clocks scan_clk] -to [get_cells {u_clkctl_smp.u_sync_scan_en.stage[0]*}]
