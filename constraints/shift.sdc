# Shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both reset pins high through shift, so the test-mode reset bypass stays idle.
set_case_analysis 1 [get_ports {rst_smp_n rst_fab_n}]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_smp and clk_fab stay defined for the controllers' own counters. Every pin is driven and
# sampled by the tester on scan_clk.
set tap_clock scan_clk
set link_clock scan_clk
source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
set_input_delay {*}$tap_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$tap_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tap_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tap_outside -min 0 [get_ports {scan_out[*]}]
