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
# flat timing across the levels reads worse than the partition alone.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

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
set setup_margin [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
global_connect

# REPORTS
write_stage 5_route
write_verilog $results/5_route.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
