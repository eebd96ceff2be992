kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "shift", "capture"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["out_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cal_cycles"
max = 1700

[[goal]]
figure = "die_area_um2"
max = 24260
