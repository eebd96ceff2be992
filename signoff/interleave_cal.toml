include = "signoff/interleave_cal.limits.toml"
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

# In shift the tester drives and samples every pin on scan_clk. The functional pins keep their
# budgets there. The scan pins' budget is ours, a fifth of the scan period, since the specification
# gives the tester's timing no figure.
[[timing.port]]
name = ["tap_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
# Both have the kit's LEF and typical Liberty; the kit's models have other ports, so ours stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.wr_gray*", "u_fifo_in.rd_gray*", "u_fifo_out.wr_gray*", "u_fifo_out.rd_gray*"]
reason = "Gray-coded pointers of the two link FIFOs, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.words*", "u_fifo_out.words*"]
reason = "FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n", "rst_fab_n"]
modes = ["func"]
reason = "reset pins are asynchronous, and each enters a two-stage synchronizer in both domains"

[[crossing]]
scheme = "static"
from = ["test_domain"]
reason = "the tester sets test_domain before shift and holds it through the pattern"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["in_data[32]", "in_data[33]", "in_data[34]", "in_data[35]", "in_data[36]", "in_data[37]", "in_data[38]",
  "in_data[39]", "in_data[40]", "in_data[41]", "in_data[42]", "in_data[43]", "in_data[44]", "in_data[45]", "in_data[46]",
  "in_data[47]", "in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]"]
reason = "bits 51 to 32 of an inbound packet are ignored by the specification, so the link drops them at its pin registers"

# COVERAGE
[[coverage.exclude]]
module = "fit_solver"
text = ["default: begin"]
reason = "the state register holds only its five named codes from reset, and no input leads to the three unused codes"

# POWER
# The chip grid drops onto the block's M6 straps about every 40 um each way.
[power]
sources.VDD = [
  ["M6", 20.0, 13.464], ["M6", 60.0, 13.464], ["M6", 100.0, 13.464], ["M6", 140.0, 13.464], ["M6", 180.0, 13.464],
  ["M6", 20.0, 56.664], ["M6", 60.0, 56.664], ["M6", 100.0, 56.664], ["M6", 140.0, 56.664], ["M6", 180.0, 56.664],
  ["M6", 20.0, 99.864], ["M6", 60.0, 99.864], ["M6", 100.0, 99.864], ["M6", 140.0, 99.864], ["M6", 180.0, 99.864],
]
sources.VSS = [
  ["M6", 20.0, 13.080], ["M6", 60.0, 13.080], ["M6", 100.0, 13.080], ["M6", 140.0, 13.080], ["M6", 180.0, 13.080],
  ["M6", 20.0, 56.280], ["M6", 60.0, 56.280], ["M6", 100.0, 56.280], ["M6", 140.0, 56.280], ["M6", 180.0, 56.280],
  ["M6", 20.0, 99.480], ["M6", 60.0, 99.480], ["M6", 100.0, 99.480], ["M6", 140.0, 99.480], ["M6", 180.0, 99.480],
]
