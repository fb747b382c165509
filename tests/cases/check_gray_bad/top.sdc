create_clock -name core_clk -period 711 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 711 [get_ports lane_clk$lane]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
