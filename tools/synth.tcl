set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the units; macro views come last.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

# SOURCES
set options {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$options {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep their source names, and equal copies (the sample word copies per tracker pair,
# the Gray registers) stay apart, because the layout spreads their loads on purpose.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

synthesize -stages $::env(STAGES)

# REPORTS
report_results > $::env(REPORTS)/synth_results.rpt
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_timing.rpt
write_netlist $::env(NETLIST)
