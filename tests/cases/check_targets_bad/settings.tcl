set partition_pattern {^u_lane([0-3])$}
set sram_master fakeregfile_128x64
set sram_lane_pattern {u_fifo([0-3])}
set buffer_column 3.024
set macro_halo_x 2.16
set macro_halo_y 1.08
set partition_channel 5.40
set top_utilization 0.62
set scan_in_port scan_in
set scan_out_port scan_out
set functional_clocks {core_clk}
set scan_chains {
  core_clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79}
}
set scan_chain_limit 1000
set min_routing_layer M2
set max_routing_layer M8
