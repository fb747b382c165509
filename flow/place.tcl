source flow/common.tcl
read_stage 2_pdn
set_dont_use $dont_use
source flow/place_$level_tag.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# New cells from the stitch and the repairs get their supply pins joined.
global_connect

# REPORTS
# The parasitics estimate is kept for the project's own clock, Gray and flat timing checks.
estimate_parasitics -placement -spef_file $results/3_place.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/3_place_electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_stage 3_place {supply timing}
set report [open $results/reports/3_place.rpt a]
puts $report [format "wns_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
close $report
puts [format "wns_ps %.1f tns_ps %.1f" $wns $tns]

write_stage 3_place
write_verilog $results/3_place.v
