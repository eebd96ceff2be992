include = ["signoff/interleave_cal_1200.limits.toml", "signoff/interleave_cal.common.toml"]
design = "build/eco13/design.json"

# RELEASE 1.3: A METAL-ONLY CHANGE ON THE GRADE'S BASE
# The drop-count clear, mapped onto the base's spare cells and routed on M1 to M4 (make
# eco13-release). The synthesis is that of the patched sources, so equivalence proves the changed
# layout against the new RTL.
[files]
synth = "build/eco13/synth/interleave_cal.v"
def = "build/eco13/flow/6_final.def"
gds = "build/eco13/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/g1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1200/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g1200/capture.sdc"]

# HAND-OFF
[[rebuilt]]
committed = "doc/pin_table_1200.csv"
built = "build/eco13/flow/pin_table.csv"

# THE BASE AS THE START
# Same cells in the same places, fill, taps and decaps too, and every wire on V4 and above as in
# the base: the clock trunks, the grid's upper straps and every signal wire that reaches M5.
[frozen]
start = "build/g1200/flow/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# COST OF THE CHANGE
# No cell is added, removed, resized or moved: three spares (two NAND2 and a NOR2) and the hook's two
# tied inputs carry the change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# From the edit list: the three new nets between the spares and the hook, the five nets that feed
# the spares and the hook (address 3, execute, idle and two opcode decodes), and the three tie nets
# that lose pins (the cluster's two and the hook's).
[[goal]]
figure = "nets_rerouted"
max = 11

# The base signed off with 25.3 ps of setup slack (func, SS) and 9.2 ps of hold slack (FF). The
# change adds paths of a few gates and up to 21 um of wire into the drop count's reset pins, which
# have hundreds of ps to spare, and holds every other wire, so only coupling beside the new wires can
# move the worst paths. We allow 5 ps, less than one inverter at SS.
[[goal]]
figure = "setup_slack_ns"
min = 0.0203

[[goal]]
figure = "hold_slack_ns"
min = 0.0042
