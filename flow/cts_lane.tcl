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

# CROSSING LEAVES
# The first registers of the top's crossings (set_data, tb_gray, set_req) take their shift hold
# from the mean arrival of test_clk, with no credit for a shared tree, while their 150 ps bound
# leaves little room for delay. Each group gets a leaf of its own beside its registers, hung on
# the last-level net that brings it nearest to its lead before the domain mean. Leaves tapped one
# level higher routed about 30 ps ahead of the other sinks and widened the shift skew, and their
# input wires slowed every sink below the tapped nets.
proc leaf_parents {net} {
    set below {}
    set parent 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set found [leaf_parents $output]
        if {[llength $found]} {
            lappend below {*}$found
        } else {
            set parent 1
        }
    }
    if {$parent && ![llength $below]} {
        return [list $net]
    }
    return $below
}

# The net at the head of the tree that clocks a register, the output of its clock gate or its mux.
proc tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[is_buffer [[$net getFirstOutput] getInst]]} {
        set net [input_net [[$net getFirstOutput] getInst]]
    }
    return $net
}

set block [ord::get_db_block]
set root [lindex [lmap iterm [[dict get $muxes $early_leaf_domain] getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
}] 0]
set taps [leaf_parents $root]
set domain_mean [mean_insertion [dict get $samples $early_leaf_domain] $early_leaf_domain]
set report [open $results/reports/4_cts_branches.rpt a]
foreach {group lead patterns} $early_leaf_groups {
    set target [expr {$domain_mean - $lead}]
    set insts [lmap cell [get_cells $patterns] {sta::sta_to_db_inst $cell}]
    set pins [lmap inst $insts {get_pins [$inst getName]/CLK}]
    set before [mean_insertion $pins $early_leaf_domain]

    # A group behind a clock gate moves with its gate. The gate's clock pin is hung on the last-level
    # net that brings the group nearest to its target and its own tree stays, so the gate still
    # stops the group's clock. A leaf of its own behind the gate came 26 ps late.
    set roots [lsort -unique [lmap inst $insts {tree_root $inst}]]
    if {[llength $roots] != 1} {
        error "early leaf $group: its registers hang on [llength $roots] clock trees"
    }
    set gate [[[lindex $roots 0] getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        set clock_pin [$gate findITerm CLK]
        set old_net [$clock_pin getNet]
        set best $old_net
        set best_gap [expr {abs($before - $target)}]
        foreach tap $taps {
            $clock_pin disconnect
            $clock_pin connect $tap
            estimate_parasitics -placement
            set gap [expr {abs([mean_insertion $pins $early_leaf_domain] - $target)}]
            if {$gap < $best_gap} {
                set best $tap
                set best_gap $gap
            }
        }
        $clock_pin disconnect
        $clock_pin connect $best
        lappend placed_gates $gate
        if {$best ne $old_net && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [[$old_net getFirstOutput] getInst]
            odb::dbNet_destroy $old_net
        }
        estimate_parasitics -placement
        puts $report [format "%-9s gate %s for %2d registers on %-22s mean %6.1f ps before, %6.1f ps after, domain mean %6.1f ps" \
            $group [$gate getName] [llength $insts] [$best getName] $before [mean_insertion $pins $early_leaf_domain] $domain_mean]
        continue
    }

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

# CROSSING INPUT DELAY
# Shift hold on the crossings is met by the same delay cells on every bit of a bus, in front of its
# first registers, as many as the worst bit needs, and they are kept from later repairs. Left to
# hold repair, the tb_gray bits got one or two buffers of mixed sizes and spread by 40 ps against
# the 30 ps share, and set_data got two BUFx4 a bit, whose slow edge at the register cost the
# 150 ps bound more than their delay.
foreach {bus ports stages target} $crossing_delay_groups {
    set stage_pins [get_pins $stages]

    # The port buffer and gate in front of each first register take the fast threshold, as setup
    # repair would give them, and are held. Hold repair on the routed partition once swapped a port
    # buffer for a slow one and took 20 ps of the 150 ps bound on set_data.
    foreach path [find_timing_paths -from [get_ports $ports] -to $stage_pins -path_delay max \
            -group_path_count [llength $stage_pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [lrange [[$path path] pins] 0 end-1] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set fast [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_SL]
            $inst swapMaster [[ord::get_db] findMaster $fast]
            $inst setDoNotTouch 1
        }
    }
    estimate_parasitics -placement

    set cells {}
    while {1} {
        set paths [find_timing_paths -from [get_ports $ports] -to $stage_pins -path_delay min \
            -group_path_count [llength $stage_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
        set count [expr {[llength $cells] / [llength $stage_pins]}]
        puts [format "%s: %d delay cells a bit, worst shift hold %.1f ps" $bus $count $worst]
        if {$worst >= $target || $count >= [llength $crossing_delay_cells]} {
            break
        }
        foreach pin $stage_pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell [lindex $crossing_delay_cells $count] -load_pins $pin -buffer_name ${bus}_delay \
                -net_name ${bus}_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        set cells [lmap inst [$block getInsts] {expr {[string match ${bus}_delay* [$inst getName]] ? $inst : [continue]}}]
        estimate_parasitics -placement
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    puts $report [format "%-9s %d delay cells a bit (%s) on %2d bits, worst shift hold %.1f ps, target %.1f ps" \
        $bus $count [join [lrange $crossing_delay_cells 0 [expr {$count - 1}]] { }] [llength $stage_pins] $worst $target]
}
close $report
