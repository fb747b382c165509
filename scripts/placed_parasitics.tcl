foreach name {CHECK_LEFS CHECK_LIBERTY CHECK_DEF CHECK_SDC CHECK_RC CHECK_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL input/$name not set"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# The flow's constraints name the clock nets, which take the clock wire figures. Their case
# analysis is left out, so that no net of either mode goes without parasitics, and the clocks
# are propagated, since ideal clock nets get none.
set ::clock_tree_built 0
rename set_case_analysis ignored_set_case_analysis
proc set_case_analysis {args} {}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(CHECK_RC)
file mkdir [file dirname $::env(CHECK_SPEF)]
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
