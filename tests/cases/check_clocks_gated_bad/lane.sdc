create_clock -name lane_clk -period 711 [get_ports lane_clk]
create_clock -name core_clk -period 711 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
