# Capture holds test mode high. scan_en stays free, so that its fall ahead of the launch pulse
# is timed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_clk low through capture, so the controllers' multiplexers pass only the
# fast clocks.
set_case_analysis 0 [get_ports scan_clk]
# The tester holds both reset pins high through capture, so the test-mode reset bypass stays idle.
set_case_analysis 1 [get_ports {rst_smp_n rst_fab_n}]

set tap_clock clk_smp
set link_clock clk_fab
source [file join [file dirname [info script]] common.sdc]

# A capture pulses one domain only, so no pattern launches and captures a path between clk_smp and
# clk_fab. Those paths are the link FIFOs' alone, and they keep their functional bounds with hold
# false, because every path between clocks needs a bound.
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] scan_enable.sdc]

# SCAN PORTS
# scan_en is low in this mode, so the chains carry no data: scan_in reaches only the unselected scan
# input of each chain's first flop, in either clock domain, and nothing samples scan_out. Both are
# bounded like the static test pin, one clk_smp period, with no hold check.
set_max_delay $smp_port_bound -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $smp_port_bound -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
