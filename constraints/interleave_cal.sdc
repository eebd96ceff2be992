# SCAN CLOCK
# test_mode and scan_en stay free here, so the clock gates pass every clock and the shift paths get
# hold repair. The sign-off modes set both by case analysis.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set tap_clock clk_smp
set link_clock clk_fab
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan_clk shares each tree with a fast clock behind the controllers' multiplexers, and never runs
# in the same mode as either.
set_clock_groups -physically_exclusive -group scan_clk -group {clk_smp clk_fab}

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
# scan_en is timed here against scan_clk alone, since a fast clock launched on it would reach the
# tree through the controllers' multiplexers as data. Its fall in capture keeps the bounds of the
# capture mode, which sign-off times.

# test_mode is static: the tester sets it before any pattern and holds it.
set_false_path -from [get_ports test_mode]
