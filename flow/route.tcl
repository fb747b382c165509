source flow/common.tcl
set ::clock_tree_built 1
read_stage 4_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $results/reports/5_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Setup at the slow corner and hold at both; the hold margin covers the few picoseconds that
# flat timing across the levels reads worse than the partition alone. The constraints are read
# again on each new set of parasitics, because every port budget counts from the register nearest
# the mean arrival, which the timer picks as it reads them. Picked before any wire was estimated,
# the partition's test_clk reference read shift hold at set_data 2.1 ps short at FF (run 14).
estimate_parasitics -global_routing
set routed_parasitics 1
read_constraints $::env(SDC)
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# HELD INPUT PATHS
# A level may name inputs whose hold padding lies wholly inside a partition: their paths from the
# port to the partition pin are held from here on as the repairs left them, so that the repairs on
# extracted wires add no hold buffers there. At the top these are the lane inputs, where such buffers
# only cost setup against the neighbours' launch (official run 14: one or two on 59 of the 72 inputs,
# lane_hs3 18.7 ps short at SS), while sign-off's hold there needs no delay beyond the column buffer.
if {[info exists held_input_pattern]} {
    set held_paths 0
    set held_cells 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {![regexp $held_input_pattern [$port getName]]} {
            continue
        }
        set net [$port getNet]
        while {1} {
            $net setDoNotTouch 1
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set inst [[lindex $loads 0] getInst]
            if {[llength $loads] != 1} {
                error "[$port getName] fans out before its partition pin"
            }
            if {[[$inst getMaster] isBlock]} {
                break
            }
            if {![is_buffer $inst]} {
                error "[$port getName] meets [$inst getName], not a buffer, before its partition pin"
            }
            $inst setDoNotTouch 1
            incr held_cells
            set net [[$inst findITerm Y] getNet]
        }
        incr held_paths
    }
    puts [format "held inputs: %d paths with %d buffers" $held_paths $held_cells]
}

# FILL
# Fill and decap cells go in before detailed routing, so the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# REPAIR ON EXTRACTED WIRES
# Hold at both corners is checked again on the extracted routes, which read a few picoseconds
# tighter than the global routes did. A level may also ask for setup margin, where sign-off's own
# extraction read its paths later than the flow's.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints $::env(SDC)
set setup_margin [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
global_connect

# REPORTS
write_stage 5_route
write_verilog $results/5_route.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints $::env(SDC)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $results/reports/5_route_hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]
report_stage 5_route {supply timing}

# ROUTING FIGURES
source flow/routing_figures.tcl
lassign [routing_figures $results/reports/5_route_drc.rpt] unrouted router_drc
set report [open $results/reports/5_route.rpt a]
puts $report [format "unrouted_nets %d" $unrouted]
puts $report [format "router_drc %d" $router_drc]
puts $report [format "wns_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "whs_ps %.1f" $whs]
close $report
puts [read [open $results/reports/5_route.rpt]]
