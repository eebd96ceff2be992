# MODES
# Each configuration names its own mode constraints, since a speed grade has its own.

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
# The chip's bumps sit 40 um apart for each rail, VDD and VSS alternating, in rows over the
# histogram macros and 40 um above them. Each bump is a 16 um pad that meets the M9 straps
# under it, so every such strap is fed at five points 4 um apart.
[power]
sources.VDD = [
  ["M9", 18.28, 21.0], ["M9", 18.28, 25.0], ["M9", 18.28, 29.0], ["M9", 18.28, 33.0], ["M9", 18.28, 37.0],
  ["M9", 61.48, 21.0], ["M9", 61.48, 25.0], ["M9", 61.48, 29.0], ["M9", 61.48, 33.0], ["M9", 61.48, 37.0],
  ["M9", 93.88, 21.0], ["M9", 93.88, 25.0], ["M9", 93.88, 29.0], ["M9", 93.88, 33.0], ["M9", 93.88, 37.0],
  ["M9", 137.08, 21.0], ["M9", 137.08, 25.0], ["M9", 137.08, 29.0], ["M9", 137.08, 33.0], ["M9", 137.08, 37.0],
  ["M9", 180.28, 21.0], ["M9", 180.28, 25.0], ["M9", 180.28, 29.0], ["M9", 180.28, 33.0], ["M9", 180.28, 37.0],
  ["M9", 39.88, 61.0], ["M9", 39.88, 65.0], ["M9", 39.88, 69.0], ["M9", 39.88, 73.0], ["M9", 39.88, 77.0],
  ["M9", 72.28, 61.0], ["M9", 72.28, 65.0], ["M9", 72.28, 69.0], ["M9", 72.28, 73.0], ["M9", 72.28, 77.0],
  ["M9", 83.08, 61.0], ["M9", 83.08, 65.0], ["M9", 83.08, 69.0], ["M9", 83.08, 73.0], ["M9", 83.08, 77.0],
  ["M9", 115.48, 61.0], ["M9", 115.48, 65.0], ["M9", 115.48, 69.0], ["M9", 115.48, 73.0], ["M9", 115.48, 77.0],
  ["M9", 158.68, 61.0], ["M9", 158.68, 65.0], ["M9", 158.68, 69.0], ["M9", 158.68, 73.0], ["M9", 158.68, 77.0],
  ["M9", 18.28, 101.0], ["M9", 18.28, 105.0], ["M9", 18.28, 109.0], ["M9", 18.28, 113.0], ["M9", 18.28, 117.0],
  ["M9", 61.48, 101.0], ["M9", 61.48, 105.0], ["M9", 61.48, 109.0], ["M9", 61.48, 113.0], ["M9", 61.48, 117.0],
  ["M9", 93.88, 101.0], ["M9", 93.88, 105.0], ["M9", 93.88, 109.0], ["M9", 93.88, 113.0], ["M9", 93.88, 117.0],
  ["M9", 137.08, 101.0], ["M9", 137.08, 105.0], ["M9", 137.08, 109.0], ["M9", 137.08, 113.0], ["M9", 137.08, 117.0],
  ["M9", 180.28, 101.0], ["M9", 180.28, 105.0], ["M9", 180.28, 109.0], ["M9", 180.28, 113.0], ["M9", 180.28, 117.0],
]
sources.VSS = [
  ["M9", 34.48, 21.0], ["M9", 34.48, 25.0], ["M9", 34.48, 29.0], ["M9", 34.48, 33.0], ["M9", 34.48, 37.0],
  ["M9", 77.68, 21.0], ["M9", 77.68, 25.0], ["M9", 77.68, 29.0], ["M9", 77.68, 33.0], ["M9", 77.68, 37.0],
  ["M9", 120.88, 21.0], ["M9", 120.88, 25.0], ["M9", 120.88, 29.0], ["M9", 120.88, 33.0], ["M9", 120.88, 37.0],
  ["M9", 153.28, 21.0], ["M9", 153.28, 25.0], ["M9", 153.28, 29.0], ["M9", 153.28, 33.0], ["M9", 153.28, 37.0],
  ["M9", 164.08, 21.0], ["M9", 164.08, 25.0], ["M9", 164.08, 29.0], ["M9", 164.08, 33.0], ["M9", 164.08, 37.0],
  ["M9", 12.88, 61.0], ["M9", 12.88, 65.0], ["M9", 12.88, 69.0], ["M9", 12.88, 73.0], ["M9", 12.88, 77.0],
  ["M9", 23.68, 61.0], ["M9", 23.68, 65.0], ["M9", 23.68, 69.0], ["M9", 23.68, 73.0], ["M9", 23.68, 77.0],
  ["M9", 56.08, 61.0], ["M9", 56.08, 65.0], ["M9", 56.08, 69.0], ["M9", 56.08, 73.0], ["M9", 56.08, 77.0],
  ["M9", 99.28, 61.0], ["M9", 99.28, 65.0], ["M9", 99.28, 69.0], ["M9", 99.28, 73.0], ["M9", 99.28, 77.0],
  ["M9", 131.68, 61.0], ["M9", 131.68, 65.0], ["M9", 131.68, 69.0], ["M9", 131.68, 73.0], ["M9", 131.68, 77.0],
  ["M9", 142.48, 61.0], ["M9", 142.48, 65.0], ["M9", 142.48, 69.0], ["M9", 142.48, 73.0], ["M9", 142.48, 77.0],
  ["M9", 174.88, 61.0], ["M9", 174.88, 65.0], ["M9", 174.88, 69.0], ["M9", 174.88, 73.0], ["M9", 174.88, 77.0],
  ["M9", 34.48, 101.0], ["M9", 34.48, 105.0], ["M9", 34.48, 109.0], ["M9", 34.48, 113.0], ["M9", 34.48, 117.0],
  ["M9", 77.68, 101.0], ["M9", 77.68, 105.0], ["M9", 77.68, 109.0], ["M9", 77.68, 113.0], ["M9", 77.68, 117.0],
  ["M9", 120.88, 101.0], ["M9", 120.88, 105.0], ["M9", 120.88, 109.0], ["M9", 120.88, 113.0], ["M9", 120.88, 117.0],
  ["M9", 153.28, 101.0], ["M9", 153.28, 105.0], ["M9", 153.28, 109.0], ["M9", 153.28, 113.0], ["M9", 153.28, 117.0],
  ["M9", 164.08, 101.0], ["M9", 164.08, 105.0], ["M9", 164.08, 109.0], ["M9", 164.08, 113.0], ["M9", 164.08, 117.0],
]
