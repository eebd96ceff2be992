include = ["signoff/interleave_cal.limits.toml", "signoff/interleave_cal.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/interleave_cal.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# HAND-OFF
[[rebuilt]]
committed = "doc/pin_table.csv"
built = "build/eco/flow/pin_table.csv"

# RELEASE 1.0 AS THE START
# Release 1.1 is the 1.0 layout with the fit window register's new reset value. Only the gate
# that drove the register's data pin is removed: the new logic replaces it (_058912_, an AO332
# whose function now comes from the new AO32).
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_058912_"]
reason = "_058912_ drove u_dec.window_hi[0] with the 1.0 reset value and has no load in 1.1"

# COST OF THE CHANGE
# A new reset value of one register bit changes the gate in front of that register's data pin,
# so the change may add and remove a few gates (the new gate and hold buffers it may need) and
# moves no cell of 1.0.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Release 1.0 signed off with 26.7 ps of setup slack (func, SS) and 9.9 ps of hold slack (FF).
# The new gate's own paths are far from both, so the worst paths can move only where the router
# disturbs the wires beside the new gate. We allow 5 ps, less than one inverter at SS.
[[goal]]
figure = "setup_slack_ns"
min = 0.0217

[[goal]]
figure = "hold_slack_ns"
min = 0.0049
