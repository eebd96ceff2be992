include = ["signoff/interleave_cal_1200.limits.toml", "signoff/interleave_cal.common.toml"]
design = "build/r15/design.json"

# RELEASE 1.5: A METAL-ONLY CHANGE ON RELEASE 1.4
# Release 1.4's layout with the DONE hold of eco/release_1_5.patch on its spare cells, three leaf
# buffers of the clk_smp tree moved to other copies of their unit gate, and two spare buffers on
# scan hops (make r15-release). The
# synthesis is that of the patched sources, so equivalence proves the changed layout against the
# new RTL.
[files]
synth = "build/r15/synth/interleave_cal.v"
def = "build/r15/flow/6_final.def"
gds = "build/r15/flow/6_final.gds"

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
built = "build/r15/flow/pin_table.csv"

# RELEASE 1.4 AS THE START
# Same cells in the same places, fill, taps and decaps too, and every wire on M8 and above as in
# release 1.4: the grid's top straps. The changed nets were routed on M2 to M7 with every other
# net held, so the nets_rerouted goal bounds the wiring that changed below M8.
[frozen]
start = "build/g1200/flow/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["clkbuf_leaf_0_unit_gate_copy_net_43", "clkbuf_leaf_1_unit_gate_copy_net_43",
  "clkbuf_leaf_3_unit_gate_copy_net_43"]
reason = """unit_gate_copy_43 was over the plan's gate share, so its three leaf buffers farther than 12 um
from it now hang on unit_gate_copy_49 and unit_gate_branch_3, copies of the same gate whose gated clock
came 4.6 ps earlier; the buffers keep their cells and places"""

# COST OF THE CHANGE
# No cell is added, removed, resized or moved: three spares (two NAND2 and a NOR2) and three inputs
# of one OR4 carry the DONE hold, the clock change moves three buffer inputs, and two spare buffers
# lengthen the two scan hops that the moves brought under the hold margin.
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

# From the edit lists: the three new nets of the spares, the four unmasked_count outputs that feed
# them, the three phase decodes that leave the OR4, the cluster's two tie nets, and the three unit
# gate nets between which three leaf buffers move; then for the two scan hops that take a spare
# buffer, the two new nets, the two hop nets and the two clusters' tie nets.
[[goal]]
figure = "nets_rerouted"
max = 21
