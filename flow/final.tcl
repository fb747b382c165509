source flow/common.tcl

# The top's final files come from its ECO stage, the partition's straight from routing.
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_route"}]
read_stage $from

# HAND-OFF FILES
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner. A stage that was timed
# on sign-off's extraction hands on its own file, dated now, because a copy keeps the date of its
# source and make would then take the final files as older than their inputs.
if {[file exists $results/$from.spef]} {
    file copy -force $results/$from.spef $results/final.spef
    file mtime $results/final.spef [clock seconds]
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/final.spef
}
