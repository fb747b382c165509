kind = "block"
kit = "asap7"
cells = 72000

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = ["lane_hs*", "lane_lp_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_*", "trig_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_line_gbps"
min = 18.0

[[goal]]
figure = "die_area_um2"
max = 56946.0
