set level_tag top

# CLOCKS, RESETS AND TEST PORTS
set functional_clocks {core_clk}
set test_clock test_clk
set reset_ports {core_rst_n}
set reset_sync_stages 3
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_limit 1000
# Scan ports 0 to 63 pass to the partitions, 16 a lane, so the top's own chains take the last 16.
set scan_chains {
  core_clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79}
}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_hop_limit 20                     ;# um, a longer chain hop gets a buffer beside the flop it leaves
set synchronizer_first_stage {*u_sync_*.stage\[0\]*}

# FLOORPLAN
set core_margin 1.08                      ;# four rows
set top_utilization 0.62                  ;# cells, taps and SRAMs over the top's region, at the end
set area_growth 1.18                      ;# scan netlist to routing: the routed top region read 62.3% with 1.17 and output hold buffers
set buffer_column 3.024                   ;# rows west of the partitions for the lane input buffers
set column_margin 2.0                     ;# column rows reach this far beyond a partition's west pins
set macro_halo_x 2.16                     ;# no rows beside a macro; twice this is the partition to SRAM gap
set macro_halo_y 1.08
set partition_channel 2.16                ;# outline to outline, both halos and no rows, so no top cell strays west
set east_strip_min 16.0                   ;# least width of the packet logic strip east of the SRAMs
set die_width 196.452                     ;# fixed at release 1.0; empty derives it from the netlist's area
set partition_pattern {^u_lane([0-3])$}
set sram_master fakeregfile_128x64
set sram_lane_pattern {u_fifo([0-3])}      ;# lane index of a deskew FIFO in an SRAM's hierarchical name
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14.0                        ;# rows shorter than this get a tap by script

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 6.4
set m9_width 1.6
set m9_pitch 6.4
set sram_strap_width 0.12
set sram_strap_pitch 1.08
set sram_grid_halo_y 0.27                 ;# one row, inside the macro halo where no cells stand
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ROUTING
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set route_adjustment 0.25
set route_hold_margin 10
set routed_hold_margin 5
set routed_setup_margin 10                ;# ps, sign-off read an SRAM data input 7 ps later than the flow (run 3)
set signoff_rounds 3                      ;# ECO repair rounds on sign-off's extraction
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# PLACEMENT AND REPAIR
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R
set held_input_pattern {^lane_(hs[0-3]\[[0-9]+\]|lp_d[pn][0-3])$}   ;# lane inputs, held from the repair on global routes

# CLOCK TREE
# Mean insertion from the top's ports at SS, estimated at placement. The top's own sinks get delay
# cells ahead of the clock mux until they sit at the target. Each partition's core_clk pin is fed by
# a trunk of its own, delayed so that the partition's core sinks, which the views place about 170 ps
# behind the pin, line up with the top's. The test_clk pins of the partitions get a plain buffered
# trunk, because the partitions already spend up to 490 ps of the 640 ps cap behind them.
# The first routed top read its own sinks 13 ps and the partitions' core sinks 30 ps later than the
# targets of 610 and 580 ps, which put the latest core sink at 709 ps and the latest test_clk sink
# at 666 ps. The targets now leave the latest late-derated sink under 640 ps. The test_clk target
# follows the partitions' own test_clk sinks: once their settings registers moved to an early leaf
# (471 ps at the top), a target of 570 ps put the top's SRAMs 152 ps after them in shift.
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 25
# Gated trees first, then the register tree around them (flow/cts.tcl). Built from the sources, the
# tree took in the partitions' clock pins and buffered the lane clock ports, and with those pins held
# off it still clocked about 180 of u_stream's FIFO flops 30 ps after the rest.
set cts_gated_trees first
set cts_gate_tolerance 5                   ;# ps from the domain's mean, else a gate's branch is trimmed
set cts_delay_cell BUFx2_ASAP7_75t_L        ;# the middle flavour, so that the ECO's trim can make a branch slower or faster
set cts_delay_step 16
set cts_delay_limit 40
set cts_trunk_buffer BUFx16f_ASAP7_75t_R
set cts_branch_buffer BUFx12_ASAP7_75t_R
set insertion_targets {
  core_clk core_clk 560
  test_clk core_clk 555
}
set partition_pin_allowance 15               ;# ps, extracted trunk and partition against the estimate
set sram_clock_allowance 12                  ;# ps, SRAM clock pins against the flops' mean after the repairs
set partition_core_insertion_file build/plover_lane/plover_lane_core_insertion.txt
set partition_clock_pins {core_clk test_clk}
set sram_clock_pins {wclk rclk}
set partition_test_clock_limit 150           ;# ps at the partition's test_clk pin, the top's share
set hold_margin 5
set cts_repair_hold 0                     ;# hold buffers at the tree stage went onto the configuration inputs and cost them setup

# CLOCK TRIM
# The ECO stage trims the routed tree on sign-off's extraction by swapping cell flavours.
set clock_trim_tolerance 2.0                 ;# ps, a branch this near its target is left
set clock_trim_late 8.0                      ;# ps after the flops' mean, for a whole subtree to be made faster
set clock_trim_early 8.0                     ;# ps before the flops' mean, for a gate's registers to be made slower
# The flat design reads a partition's sinks later than the top's own reading of its pin plus the
# views' mean insertion, by the late derate, the slew of the top's branch buffer and, on test_clk's
# long pair branches, the load of the partition's own clock net. Measured flat on sign-off's
# extraction: core_clk 19.5 to 22.9 ps, test_clk 51 ps.
set partition_late_offset {core_clk 21.0 test_clk 51.0}
