set level_tag lane

# CLOCKS, RESETS AND SCAN
set functional_clocks {lane_clk core_clk}
set test_clock test_clk
set reset_ports {lane_rst_n core_rst_n}
set reset_sync_stages 3
set synchronizer_first_stage {*u_sync_*.stage\[0\]*}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_hop_limit 20
set scan_chain_limit 1000
# The constraints time chain 15 against core_clk and chains 0 to 14 against lane_clk.
set scan_chains {
    lane_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    core_clk {15}
}

# FLOORPLAN
# Release 1.0's outline, 136.08 by 68.04 um of core at the aspect ratio of 2, sized then so that the
# routed partition ended near 68%. From the synthesized area with every flop at its scan twin to the
# routed layout, placement, the tree and hold repair at both corners added about 5%, so the netlist
# may fill at most 64% of it.
set outline_rows 252
set outline_sites 2520
set first_utilization 0.64
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer M4
set west_ports {lane_clk lane_rst_n hs* lp_dp lp_dn}
set west_pin_pitch 1.0
set centre_clock_port lane_clk
set north_east_ports {tb_gray* set_req set_ack set_data*}
set north_east_pin_pitch 0.144
set north_east_depth 8.0

# ROUTING LAYERS
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M5

# PLACEMENT AND REPAIR
# Repair never picks the weak cells, flops without a scan twin or latches.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}
set place_density 0.65

# CLOCK TREE
# Mean insertion from the partition's clock pins at SS. The top adds about 30 ps to lane_clk,
# 150 ps to test_clk and 430 ps to core_clk before these pins, so every domain lands near 600 ps
# from the top's ports. The latest sink sits about 50 ps above the mean (late derate and skew),
# which keeps it under the 640 ps cap.
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 60
# Trees from the clock sources, gated branches balanced as they are built (flow/cts.tcl). Built
# gated trees first, the settings registers' early leaf found no lead and set_data missed its bound.
set cts_gated_trees sources
# Gates whose registers lie further than this, in ps, from their domain's mean are trimmed.
set cts_gate_tolerance 5
set cts_delay_cell BUFx2_ASAP7_75t_R
set cts_delay_step 22
set cts_delay_limit 24
# lane_clk sits as late as the partition's 610 ps share allows, for setup at the line inputs against
# the neighbours' clock. The core-side branch of test_clk routes about 25 ps later than estimated,
# so its target is that much under the lane side's and both sides meet in shift.
set insertion_targets {
    lane_clk lane_clk 570
    test_clk lane_clk 440
    core_clk core_clk 170
    test_clk core_clk 410
}
set hold_margin 5
# The first registers of the crossings from the top clock ahead of the mean, each group on a leaf
# of its own, by the lead in ps. No last-level net gives more than about 7 ps.
set early_leaf_groups {
    settings 20 {u_settings.captured[*]*}
    timebase 12 {u_timebase.u_sync_timebase[*].stage[0]* u_settings.u_sync_set_req.stage[0]*}
}
set early_leaf_domain lane_clk
set early_leaf_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
# Delay cells in front of the first registers of each crossing, the same on every bit, added in
# this order until the worst bit's shift hold at SS on the placement estimate reaches the figure in
# ps. Three are needed on both buses. The third is low threshold, because three regular ones left
# set_data within 1 ps of its 150 ps bound while giving 6 ps of hold at FF, and two miss hold.
set crossing_delay_groups {
    tb_gray  {tb_gray[*]}  {u_timebase.u_sync_timebase[*].stage[0]*/D} 15
    set_data {set_data[*]} {u_settings.captured[*]*/D}                  15
}
set crossing_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# ROUTING
set route_adjustment 0.25
set route_hold_margin 5
set routed_hold_margin 5
# Every threshold flavour needs fill of its own implant.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
