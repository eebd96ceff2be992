# SCAN ENABLE
# In capture the tester drops scan_en, and each controller passes its launch pulse three periods
# of its own clock after its first synchronizer stage samples the fall. Every scan flop's SE pin
# and every unit clock gate's test enable must be low by then. Counted from the pin without clock
# latency, three clk_smp periods hold that in both domains, since the way into the synchronizer and
# the tree behind the controller only add time. The bound covers every path from the pin, the
# synchronizers' first stages among them, which keeps the launch within six periods of the pin's
# fall. scan_en is asynchronous to the fast clocks, so it takes no clock, and with none it has no
# hold check.
set_max_delay $scan_en_fall_bound -ignore_clock_latency -from [get_ports scan_en]
