# BRANCH DELAYS
# Every functional tree is to sit just under the neighbours' 640 ps, and test_clk as late in
# each domain, so each mux input gets delay cells right before the mux until the mean insertion
# of its domain under that clock reaches the target. A branch that is already late gets none.
proc branch_pins {mux port} {
    set pins {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[port_behind [$iterm getNet]] eq $port} {
            lappend pins [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# A sample of every eighth sink keeps the loop quick; the stage report reads them all.
set samples {}
dict for {domain pins} $sinks {
    dict set samples $domain [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $pins {set pin}]
}

set report [open $results/reports/4_cts_branches.rpt w]
foreach {clock domain target} $insertion_targets {
    set mux [dict get $muxes $domain]
    set pins [dict get $samples $domain]
    set before [mean_insertion $pins $clock]
    set mean $before
    set cells 0
    lassign [$mux getLocation] x y
    while {$target - $mean > $cts_delay_step / 2 && $cells < $cts_delay_limit} {
        insert_buffer -buffer_cell $cts_delay_cell -load_pins [branch_pins $mux $clock] \
            -buffer_name ${clock}_${domain}_delay -net_name ${clock}_${domain}_delay \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        estimate_parasitics -placement
        set mean [mean_insertion $pins $clock]
        incr cells
    }
    puts $report [format "%-9s on %-9s target %4d ps  before %6.1f ps  after %6.1f ps  %2d delay cells" \
        $clock $domain $target $before $mean $cells]
}
close $report
puts [read [open $results/reports/4_cts_branches.rpt]]

# EARLY LEAVES
# The first registers of the top's crossings (set_data, tb_gray, set_req) take their shift hold
# from the mean arrival of test_clk, while their 150 ps crossing bound leaves no room for hold
# buffers, and some of them sat on the latest leaves. Each group gets a leaf of its own, hung on
# the tree net that brings the group nearest to its lead before the domain's mean, so that
# hold is met without delay on these inputs. An earlier leaf would cost the skew limit in shift.
proc tree_nets_above_leaves {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            return {}
        }
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
            lappend found {*}[tree_nets_above_leaves $below]
        }
    }
    if {[llength $found] || [llength [$net getITerms]] > 1} {
        lappend found $net
    }
    return $found
}

set block [ord::get_db_block]
set root [lindex [lmap iterm [[dict get $muxes $early_leaf_domain] getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
}] 0]
set taps [tree_nets_above_leaves $root]
set domain_mean [mean_insertion [dict get $samples $early_leaf_domain] $early_leaf_domain]
set report [open $results/reports/4_cts_branches.rpt a]
foreach {group lead patterns} $early_leaf_groups {
    set target [expr {$domain_mean - $lead}]
    set insts [lmap cell [get_cells $patterns] {sta::sta_to_db_inst $cell}]
    set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
    set before [mean_insertion $pins $early_leaf_domain]

    set leaf_net [odb::dbNet_create $block ${group}_leaf_clock]
    $leaf_net setSigType CLOCK
    set old_nets {}
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        set clock_pin [$inst findITerm CLK]
        dict set old_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $early_leaf_cells 0]] ${group}_leaf]
    $leaf setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm Y] connect $leaf_net

    # Each tap and cell is tried, and the pair that brings the group nearest to the target is kept.
    set best ""
    set best_gap 1e9
    foreach cell $early_leaf_cells {
        $leaf swapMaster [[ord::get_db] findMaster $cell]
        foreach tap $taps {
            [$leaf findITerm A] connect $tap
            estimate_parasitics -placement
            set gap [expr {abs([mean_insertion $pins $early_leaf_domain] - $target)}]
            [$leaf findITerm A] disconnect
            if {$gap < $best_gap} {
                set best [list $tap $cell]
                set best_gap $gap
            }
        }
    }
    lassign $best tap cell
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    [$leaf findITerm A] connect $tap

    # A leaf left without registers is taken out.
    foreach net [dict values $old_nets] {
        if {[llength [$net getITerms]] == 1} {
            set driver [$net getFirstOutput]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    estimate_parasitics -placement
    puts $report [format "%-9s leaf %s for %2d registers on %-22s mean %6.1f ps before, %6.1f ps after, domain mean %6.1f ps" \
        $group $cell [llength $insts] [$tap getName] $before [mean_insertion $pins $early_leaf_domain] $domain_mean]
}
close $report
