create_clock -name lane_clk -period 711 [get_ports lane_clk]
create_clock -name core_clk -period 711 [get_ports core_clk]

# TOP TO LANE CROSSINGS
set top_crossings [get_ports {tb_gray[*]}]
set_max_delay 150 -ignore_clock_latency -from $top_crossings -to [get_clocks lane_clk]
set_false_path -hold -from $top_crossings -to [get_clocks lane_clk]

# RESETS
# The top gives this reset no share, so the boundary cannot be joined.
set_max_delay 350 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# ELASTIC POINTERS
set core_first_stages [get_pins {u_elastic.u_sync_write_gray[*].stage[0]*/D}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks lane_clk] -to $core_first_stages
set lane_first_stages [get_pins {u_elastic.u_sync_read_gray[*].stage[0]*/D}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $lane_first_stages
