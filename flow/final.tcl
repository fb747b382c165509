source flow/common.tcl
read_stage 5_route

# HAND-OFF FILES
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
