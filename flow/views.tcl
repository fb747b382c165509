source flow/common.tcl

# The views come from the layout with its clock tree, clocks propagated, so that their arcs and
# clock tree paths agree, and once routed with the extracted parasitics. The constraints leave out
# the driving cell of the ports when timing_views is set, because its delay would be counted into
# every arc of the view.
set ::clock_tree_built 1
set timing_views 1
set stage $::env(VIEW_STAGE)
read_stage $stage
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $results/final.spef
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
set view [string tolower $corner]
write_timing_model -library_name ${level}_$view $results/${level}_$view.lib

# ABSTRACT AND INSERTION
# Written once, with the slow corner. The mean core_clk insertion from the partition pin is what
# the top balances its own core_clk sinks against, and the mean test_clk insertion of every sink
# what it balances them against in shift. The file gives each clock with its figure.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
    set core_sinks {}
    set all_sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend all_sinks [get_pins [$inst getName]/CLK]
        if {[clock_domain [$clock_pin getNet]] eq "core_clk"} {
            lappend core_sinks [get_pins [$inst getName]/CLK]
        }
    }
    set insertion [open $results/${level}_core_insertion.txt w]
    puts $insertion [format "core_clk %.1f" [mean_insertion $core_sinks core_clk]]
    puts $insertion [format "test_clk %.1f" [mean_insertion $all_sinks test_clk]]
    close $insertion
}
