kind = "block"
kit = "asap7"
cells = 112000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 9705.0
