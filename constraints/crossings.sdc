# Every bound is half the clk_smp period. The bits of a Gray pointer then reach their first
# synchronizer stage within half a period of each other, so a sample sees at most one bit change,
# and a FIFO word settles well before the pointer that announces it leaves the second stage.
# Each such path is asynchronous, so its hold check is false.
source [file join [file dirname [info script]] grade.sdc]

# INBOUND FIFO, CLK_FAB TO CLK_SMP
# Gray write pointer into its clk_smp synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo_in.wr_gray*}] -to [get_cells {u_fifo_in.u_sync_wr_gray.stage[0]*}]
set_false_path -hold -from [get_cells {u_fifo_in.wr_gray*}] -to [get_cells {u_fifo_in.u_sync_wr_gray.stage[0]*}]

# Gray read pointer into its clk_fab synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo_in.rd_gray*}] -to [get_cells {u_fifo_in.u_sync_rd_gray.stage[0]*}]
set_false_path -hold -from [get_cells {u_fifo_in.rd_gray*}] -to [get_cells {u_fifo_in.u_sync_rd_gray.stage[0]*}]

# Words that clk_smp reads only after the synchronized write pointer has passed them
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo_in.words*}] -to [get_clocks clk_smp]
set_false_path -hold -from [get_cells {u_fifo_in.words*}] -to [get_clocks clk_smp]

# OUTBOUND FIFO, CLK_SMP TO CLK_FAB
# Gray write pointer into its clk_fab synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo_out.wr_gray*}] -to [get_cells {u_fifo_out.u_sync_wr_gray.stage[0]*}]
set_false_path -hold -from [get_cells {u_fifo_out.wr_gray*}] -to [get_cells {u_fifo_out.u_sync_wr_gray.stage[0]*}]

# Gray read pointer into its clk_smp synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo_out.rd_gray*}] -to [get_cells {u_fifo_out.u_sync_rd_gray.stage[0]*}]
set_false_path -hold -from [get_cells {u_fifo_out.rd_gray*}] -to [get_cells {u_fifo_out.u_sync_rd_gray.stage[0]*}]

# Words that clk_fab reads only after the synchronized write pointer has passed them
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo_out.words*}] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells {u_fifo_out.words*}] -to [get_clocks clk_fab]

# RESET PINS
# Both pins are asynchronous and enter only the first stages of the reset synchronizers. The bound
# keeps the edge counts of the reset specification, since a falling pin is sampled at the next edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_smp_n rst_fab_n}] -to [get_cells {*u_sync_pins.stage[0]*}]
set_false_path -hold -from [get_ports {rst_smp_n rst_fab_n}] -to [get_cells {*u_sync_pins.stage[0]*}]
