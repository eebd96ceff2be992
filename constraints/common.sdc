# CLOCKS
source [file join [file dirname [info script]] grade.sdc]
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_fab -period 1000 [get_ports clk_fab]

set_clock_uncertainty -setup $smp_setup_uncertainty [get_clocks clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_smp clk_fab}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Both SRAM macros have a typical view only, so they carry twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays count from the registers' mean clock arrival once the tree is built. The mode's file names
# the clock of the tap and of the links, since shift moves both onto scan_clk.
source /opt/signoff/sdc.tcl
set tap_outside [at_mean_arrival $tap_clock]
set link_outside [at_mean_arrival $link_clock]

# Sample tap
set_input_delay {*}$tap_outside -max 355 [get_ports {tap_data[*] tap_valid}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_data[*] tap_valid}]

# Inbound link
set_input_delay {*}$link_outside -max 450 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$link_outside -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$link_outside -max 450 [get_ports in_ready]
set_output_delay {*}$link_outside -min 0 [get_ports in_ready]

# Outbound link
set_input_delay {*}$link_outside -max 450 [get_ports out_ready]
set_input_delay {*}$link_outside -min 0 [get_ports out_ready]
set_output_delay {*}$link_outside -max 450 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$link_outside -min 0 [get_ports {out_data[*] out_valid}]

# STATIC TEST PIN
# The tester sets test_domain before shift and holds it through the pattern. It reaches only the
# controllers' trigger logic, and is bounded to one clk_smp period with no hold check.
set_max_delay $smp_port_bound -from [get_ports test_domain]
set_false_path -hold -from [get_ports test_domain]
