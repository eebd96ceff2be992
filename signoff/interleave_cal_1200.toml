include = ["signoff/interleave_cal_1200.limits.toml", "signoff/interleave_cal.common.toml"]
design = "build/g1200/design.json"

# RELEASE 1.4: THE 1.2 GHZ GRADE
# Release 1.3's sources with the mends of eco/release_1_4.patch, laid out anew with clk_smp at
# 833.333 ps in the outline and pin order of release 1.0, with spare-cell clusters in its base
# layers (make g1200-release).
[files]
synth = "build/g1200/synth/interleave_cal.v"
def = "build/g1200/flow/6_final.def"
gds = "build/g1200/flow/6_final.gds"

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
# The grade's pin table equals 1.0's in every port's place, layer and width; only the clock row's
# period differs.
[[rebuilt]]
committed = "doc/pin_table_1200.csv"
built = "build/g1200/flow/pin_table.csv"
