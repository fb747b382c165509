# CLOCKS
create_clock -name lane_clk -period 711 [get_ports lane_clk]
create_clock -name core_clk -period 711 [get_ports core_clk]
create_clock -name test_clk -period 5000 [get_ports test_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# test_mode and scan_en are left free, so that layout repairs both modes at once and the timing views carry the arcs of both.
# The clock muxes pass either the functional clocks or test_clk, never both, so test_clk is exclusive with the functional clocks.
set_clock_groups -physically_exclusive -group {lane_clk core_clk} -group test_clk

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The timing views are written with timing_views set, because a driving cell on the clock ports would add its delay to every arc
if {![info exists timing_views] || !$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INTERFACE
# The front end launches on the neighbours' clock, which reaches the partition pin 610 ps late at SS,
# while sign-off counts the 400 ps from our own mean arrival. The maximum gets part of that lead, so that
# hold repair pads the line inputs only as far as setup against the neighbours allows. The lead is a
# fixed figure, because the mean is read here before the wires are estimated.
set neighbour_lead 15
set lane_inputs [get_ports {hs[*] lp_dp lp_dn}]
set_input_delay {*}[at_mean_arrival lane_clk] -max [expr {400 + $neighbour_lead}] $lane_inputs
set_input_delay {*}[at_mean_arrival lane_clk] -min 0 $lane_inputs

# CORE INTERFACE
set core_outputs [get_ports {word_valid word_data[*] set_ack lane_ready burst_active burst_locked burst_error}]
set_output_delay {*}[at_mean_arrival core_clk] -max 300 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# SCAN PORTS
# Chains stay inside one domain: chain 15 holds the core_clk flops and chains 0 to 14 the lane_clk flops.
set lane_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set lane_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival lane_clk] -max 200 $lane_scan_inputs
set_input_delay {*}[at_mean_arrival lane_clk] -min 0 $lane_scan_inputs
set_output_delay {*}[at_mean_arrival lane_clk] -max 200 $lane_scan_outputs
set_output_delay {*}[at_mean_arrival lane_clk] -min 0 $lane_scan_outputs
set_input_delay {*}[at_mean_arrival core_clk] -max 200 [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 200 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[15]}]

# TEST CLOCK PORTS
# A port's first delay is set without -add_delay, because only that clears the delay of the first reading when the
# constraints are read again after the clock tree, and a delay left from before the tree counts from the clock's source.
# The crossings from the top get only a minimum test_clk delay, so that shift hold is repaired. A maximum one on
# test_clk, which is exclusive with lane_clk, would hide them from their 150 ps bound below.
set shift_crossings [get_ports {tb_gray[*] set_req set_data[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $shift_crossings
set shift_only_inputs [get_ports {scan_en}]
set_input_delay {*}[at_mean_arrival test_clk] -max 1000 $shift_only_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $shift_only_inputs
set shift_inputs [get_ports {hs[*] lp_dp lp_dn scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 1000 -add_delay $shift_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay $shift_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 1000 -add_delay [all_outputs]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay [all_outputs]

# RESETS
# Port resets are asynchronous and reach only the first stage of their reset synchronizer, so each gets a bound and no hold check
set_max_delay 350 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
set_max_delay 150 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# TOP TO LANE CROSSINGS
# The timebase Gray count and the tracker settings come from core_clk registers in the top and are read only on lane_clk,
# tb_gray and set_req through synchronizers and set_data by the settings registers that the synchronized request enables.
# The partition keeps 150 ps of the 500 ps crossing bound, and hold is meaningless between unrelated clocks.
set top_crossings [get_ports {tb_gray[*] set_req set_data[*]}]
set_max_delay 150 -ignore_clock_latency -from $top_crossings -to [get_clocks lane_clk]
set_false_path -hold -from $top_crossings -to [get_clocks lane_clk]

# LANE TO CORE CROSSINGS
# Gray write pointer, lane run flag, settings acknowledge and burst status enter core_clk through synchronizers.
# 500 ps is the Gray delay limit (Plover-CDR requirements, item 8), and hold is meaningless between unrelated clocks.
set core_first_stages [get_pins {
    u_elastic.u_sync_write_gray[*].stage[0]*/D
    u_elastic.u_sync_lane_running.stage[0]*/D
    u_settings.u_sync_set_ack.stage[0]*/D
    u_status.u_sync_burst_active.stage[0]*/D
    u_status.u_sync_burst_locked.stage[0]*/D
    u_status.u_sync_burst_error.stage[0]*/D
}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks lane_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks lane_clk] -to $core_first_stages
# Buffer words are written on lane_clk and read on core_clk only behind the synchronized write pointer
set_max_delay 500 -ignore_clock_latency -from [get_cells {u_elastic.storage[*]*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_elastic.storage[*]*}] -to [get_clocks core_clk]

# CORE TO LANE CROSSINGS
# Gray read pointer and the core side's run and ready flags enter lane_clk through synchronizers
set lane_first_stages [get_pins {
    u_elastic.u_sync_read_gray[*].stage[0]*/D
    u_elastic.u_sync_core_running.stage[0]*/D
    u_elastic.u_sync_core_ready.stage[0]*/D
}]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $lane_first_stages
