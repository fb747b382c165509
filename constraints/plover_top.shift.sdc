# CLOCKS
create_clock -name test_clk -period 5000 [get_ports test_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# test_mode high makes the top's clock mux and those of the partitions pass test_clk, so no functional clock reaches a register
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# The clock muxes deselect the functional clocks, so they are taken as held low
set_case_analysis 0 [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The deskew SRAM has a typical view only, so it is derated twice as far as the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every data port is on test_clk in this mode, with a fifth of its period outside the block.
set shift_inputs [get_ports {lane_hs*[*] lane_lp_* cfg_valid cfg_data[*] cfg_last out_ready scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival test_clk] -max 1000 $shift_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $shift_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 1000 $shift_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0 $shift_outputs

# RESETS
# Port resets are asynchronous and reach only reset synchronizers, here or inside a partition, so each gets the top's share of the bound and no hold check
set_max_delay 150 -ignore_clock_latency -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_false_path -hold -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay 350 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
