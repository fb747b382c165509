source flow/common.tcl
read_stage 1_floorplan

# GRID
source flow/pdn_$level_tag.tcl
pdngen
global_connect

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/reports/2_pdn_$net.rpt
}

report_stage 2_pdn supply
write_stage 2_pdn
