include = ["signoff/interleave_cal.limits.toml", "signoff/interleave_cal.common.toml"]
design = "design.json"

[files]
synth = "build/synth/interleave_cal.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
# The pin table is written from the final DEF by the hand-off.
[[rebuilt]]
committed = "doc/pin_table.csv"
built = "build/flow/pin_table.csv"
