# expect FAIL: func port tap_valid: max input delay; func clock clk_smp: setup uncertainty; unknown: func.sdc
/get_ports {tap_valid}\]$/s/^set_input_delay 355\.0000 /set_input_delay 385.0000 /
s/^set_clock_uncertainty -setup [0-9.]* clk_smp$/set_clock_uncertainty -setup 20.0000 clk_smp/
$a\
set_max_transition 50 [current_design]
