source flow/common.tcl

# The top's final files come from its ECO stage, the partition's straight from routing.
read_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_route"}]

# HAND-OFF FILES
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
