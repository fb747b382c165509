create_clock -name core_clk -period 711 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 711 [get_ports lane_clk$lane]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TOP TO LANE CROSSINGS
set lane_crossing_pins [get_pins {u_lane*/tb_gray[*]}]
set_max_delay 350 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_crossing_pins
set_false_path -hold -from [get_clocks core_clk] -to $lane_crossing_pins
