# CLOCKS
create_clock -name core_clk -period 711 [get_ports core_clk]
create_clock -name lane_clk0 -period 711 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 711 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 711 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 711 [get_ports lane_clk3]
create_clock -name test_clk -period 5000 [get_ports test_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# test_mode and scan_en are left free, so that layout repairs both modes at once.
# The clock muxes pass either the functional clocks or test_clk, never both, so test_clk is exclusive with the functional clocks.
set_clock_groups -physically_exclusive -group {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} -group test_clk

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The deskew SRAM has a typical view only, so it is derated twice as far as the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The timing views are written with timing_views set, because a driving cell on the clock ports would add its delay to every arc
if {![info exists timing_views] || !$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INTERFACES
# The lane clocks reach no register of the top, only partition pins, so a budget against them would count from the
# top port and miss the partition's insertion. Every functional tree is built to the same insertion, so the lane
# ports count from the top's own core_clk mean, which after the tree is a register's arrival at every corner. A
# virtual clock with that mean as its latency held one corner's figure only, which the two-corner repair after
# global routing needs per corner.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "lane_hs${lane}\[*\] lane_lp_dp${lane} lane_lp_dn${lane}"]
    set_input_delay {*}[at_mean_arrival core_clk] -max 320 $lane_inputs
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 $lane_inputs
}

# NEIGHBOURS' CLOCK
# The blocks beside us clock their ports up to 640 ps from the chip's clock at SS, while our tree keeps its mean
# near 556 ps so that its latest late-derated sink stays within 640 ps. Their capture edge therefore comes later
# than the reference of our output budgets, by 44 ps at FF, where output hold binds, so the outputs ask that much
# hold and repair pads them. Their launch edge comes later too, where input setup binds, so the configuration and
# out_ready inputs ask for the difference as more setup. Our input budgets count from the reference register's late
# arrival, so on routed wires (routed_parasitics set) the lead is 640 ps less that arrival at the slow corner. A fixed
# lead of 56 ps, taken from a reference at 584 ps, asked 10 ps too much of run 14, whose routed reference arrives at
# 594 ps. Up to the tree stage, whose estimates put the reference later or earlier by tens of picoseconds, the lead
# stays at 56 ps. A lead of 87 ps, counted from our mean, left these paths no window between the neighbours' setup
# and the hold against our own mean (hold -57.8 ps at u_config.buffer_ready after routing).
set neighbour_hold_lead 44
set neighbour_launch 640
set neighbour_setup_lead 56
set input_reference [at_mean_arrival core_clk]
if {[info exists routed_parasitics] && $routed_parasitics && [llength $input_reference] == 4} {
    set reference_late {}
    # A scene comes as a name from some builds of the timer and as an object from others.
    foreach scene [sta::scenes] {
        if {[info commands $scene] ne ""} {
            set scene [$scene name]
        }
        with_output_to_variable arrivals [list report_arrival -scene $scene -digits 3 [lindex $input_reference 3]]
        if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $arrivals -> late]} {
            lappend reference_late $late
        }
    }
    if {![llength $reference_late]} {
        error "no core_clk arrival at the input reference [get_full_name [lindex $input_reference 3]]"
    }
    set neighbour_setup_lead [expr {$neighbour_launch - [tcl::mathfunc::max {*}$reference_late]}]
}

# CONFIGURATION INTERFACE
set cfg_inputs [get_ports {cfg_valid cfg_data[*] cfg_last}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {355 + $neighbour_setup_lead}] $cfg_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $cfg_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 355 [get_ports cfg_ready]
set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$neighbour_hold_lead}] [get_ports cfg_ready]

# OUTPUT STREAM AND TRIGGER
set stream_outputs [get_ports {out_valid out_data[*] out_sop out_eop out_bytes[*] out_error out_trigger out_status out_tag[*] trig_valid trig_slot[*] trig_tag[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {285 + $neighbour_setup_lead}] [get_ports out_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports out_ready]
set_output_delay {*}[at_mean_arrival core_clk] -max 285 $stream_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$neighbour_hold_lead}] $stream_outputs

# SCAN PORTS
# Chains stay inside one domain: in each partition chain 15 holds the core_clk flops and chains 0 to 14 the lane flops,
# and the top's own chains 64 to 79 are on core_clk. Lane chains count from the core_clk mean for the reason above.
foreach lane {0 1 2 3} {
    set lane_scan_inputs {}
    set lane_scan_outputs {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend lane_scan_inputs "scan_in\[[expr {16 * $lane + $chain}]\]"
        lappend lane_scan_outputs "scan_out\[[expr {16 * $lane + $chain}]\]"
    }
    set_input_delay {*}[at_mean_arrival core_clk] -max 200 [get_ports $lane_scan_inputs]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $lane_scan_inputs]
    set_output_delay {*}[at_mean_arrival core_clk] -max 200 [get_ports $lane_scan_outputs]
    set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $lane_scan_outputs]
}
set core_scan_inputs [get_ports {scan_in[15] scan_in[31] scan_in[47] scan_in[63] scan_in[64] scan_in[65] scan_in[66] scan_in[67] scan_in[68] scan_in[69] scan_in[70] scan_in[71] scan_in[72] scan_in[73] scan_in[74] scan_in[75] scan_in[76] scan_in[77] scan_in[78] scan_in[79]}]
set core_scan_outputs [get_ports {scan_out[15] scan_out[31] scan_out[47] scan_out[63] scan_out[64] scan_out[65] scan_out[66] scan_out[67] scan_out[68] scan_out[69] scan_out[70] scan_out[71] scan_out[72] scan_out[73] scan_out[74] scan_out[75] scan_out[76] scan_out[77] scan_out[78] scan_out[79]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 200 $core_scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 200 $core_scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_outputs

# TEST CLOCK PORTS
# A port's first delay is set without -add_delay, because only that clears the delay of the first reading when the
# constraints are read again after the clock tree, and a delay left from before the tree counts from the clock's source.
set_input_delay {*}[at_mean_arrival test_clk] -max 1000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports scan_en]
# test_mode changes only between modes, but the partitions' views give their test_mode pins a check, so it gets the
# shift budget like scan_en.
set_input_delay {*}[at_mean_arrival test_clk] -max 1000 [get_ports test_mode]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports test_mode]
# With test_mode timed, its path through the clock mux's select pins enters the clock network, so the clock reaches
# the flops a second time through the select and the mux gets gating checks against test_clk. The select is static in
# each mode, so those arcs and checks are disabled in the flow.
set_disable_timing -from A2 -to Y [get_cells u_core_clock_mux.u_cell]
set_disable_timing -from B2 -to Y [get_cells u_core_clock_mux.u_cell]
set_disable_inferred_clock_gating [get_cells u_core_clock_mux.u_cell]
set shift_inputs [get_ports {lane_hs*[*] lane_lp_* cfg_valid cfg_data[*] cfg_last out_ready scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 1000 -add_delay $shift_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay $shift_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 1000 -add_delay [all_outputs]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 -add_delay [all_outputs]

# RESETS
# Port resets are asynchronous and reach only reset synchronizers, here or inside a partition, so each gets the top's share of the bound and no hold check
set_max_delay 150 -ignore_clock_latency -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_false_path -hold -from [get_ports {lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay 350 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# TOP TO LANE CROSSINGS
# The timebase Gray count and the tracker settings leave core_clk registers for partition pins that only lane_clk logic reads.
# The top keeps 350 ps of the 500 ps crossing bound, and hold is meaningless between unrelated clocks.
set lane_crossing_pins [get_pins {u_lane*/tb_gray[*] u_lane*/set_req u_lane*/set_data[*]}]
set_max_delay 350 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_crossing_pins
set_false_path -hold -from [get_clocks core_clk] -to $lane_crossing_pins
