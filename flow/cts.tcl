source flow/common.tcl
read_stage 3_place
set_dont_use $dont_use

# SINKS BY DOMAIN
# Taken before the tree is built, while every clock pin still traces straight back to its mux.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set domain [clock_domain [$clock_pin getNet]]
    if {$domain ne ""} {
        dict lappend sinks $domain [get_pins [$inst getName]/CLK]
    }
}

# CLOCK MUXES
# Each domain's mux is the cell on both its functional clock and the test clock.
set block [ord::get_db_block]
set muxes {}
set test_net [[$block findBTerm $test_clock] getNet]
foreach domain $functional_clocks {
    foreach iterm [[[$block findBTerm $domain] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        foreach other [$inst getITerms] {
            if {[$other getNet] eq $test_net} {
                dict set muxes $domain $inst
            }
        }
    }
}

# TREES
# Built from the mux outputs and the gated nets in one call, the tree hangs each clock gate on a leaf
# like a flop and builds the gated tree below it on its own, so the registers behind a gate are
# clocked one gated tree later than the rest (about 200 ps on the trackers). Two ways avoid that,
# chosen by the level. The partition builds from the clock sources, with the port nets left plain,
# and the builder balances every gated branch against the free sinks as it goes. The top builds
# the gated trees first and the trees from the mux outputs around them, which count each gate's
# own tree as that sink's insertion. Either way the short nets from the clock pins to the muxes stay
# plain and carry the branch delays below.
set tree_nets {}
dict for {domain mux} $muxes {
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_nets [[$iterm getNet] getName]
        }
    }
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
if {$cts_gated_trees eq "sources"} {
    set port_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend port_nets [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    set_cts_config -skip_nets [lmap net $port_nets {$net getName}]
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
} else {
    if {[llength $gated_nets]} {
        clock_tree_synthesis -clk_nets $gated_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
            -max_skew $cts_max_skew
    }
    clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
        -max_skew $cts_max_skew
}

# The constraints are read again with the tree built, so that port budgets count from the mean
# arrival of this tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement


# INSERTION
set placed_gates {}
source flow/cts_$level_tag.tcl

# GATE TRIM
# The builder balances the gated branches only coarsely: on the gated partition the settings
# registers sat 17 ps after their domain's mean behind their gate, and the top's gates spread from
# 19 ps before the mean to 11 ps after it. A gate whose registers lie further than
# cts_gate_tolerance from the mean has its own cell and the buffers behind it swapped one threshold
# flavour at a time, those nearest the registers first, while that brings them nearer. Moving the
# gates to other nets of the tree instead loaded its trunk and put other branches up to 40 ps late.
# Gates that the level's own script placed in the tree (placed_gates) keep their lead.
proc gate_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            lappend pins {*}[gate_registers [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc gate_buffers {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend cells {*}[gate_buffers [[$inst findITerm Y] getNet]] $inst
        }
    }
    return $cells
}

# The same cell one flavour faster (SL side) or slower (R side), or "" at the end of the range.
proc flavour {inst step} {
    if {![regexp {^(.*_)(SL|L|R)$} [[$inst getMaster] getName] -> stem current]} {
        return ""
    }
    set flavours {SL L R}
    set index [expr {[lsearch -exact $flavours $current] + $step}]
    if {$index < 0 || $index > 2} {
        return ""
    }
    [ord::get_db] findMaster $stem[lindex $flavours $index]
}

set report [open $results/reports/4_cts_gates.rpt w]
dict for {domain pins} $sinks {
    set domain_mean [mean_insertion [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $pins {set pin}] $domain]
    set trimmed 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]] || $gate in $placed_gates
                || [clock_domain [[$gate findITerm CLK] getNet]] ne $domain} {
            continue
        }
        set registers [lrange [gate_registers [[$gate findITerm GCLK] getNet]] 0 31]
        if {![llength $registers]} {
            continue
        }
        set before [expr {[mean_insertion $registers $domain] - $domain_mean}]
        if {abs($before) <= $cts_gate_tolerance} {
            continue
        }
        set step [expr {$before > 0 ? -1 : 1}]
        set error $before
        set swaps 0
        foreach cell [concat [gate_buffers [[$gate findITerm GCLK] getNet]] [list $gate]] {
            while {abs($error) > $cts_gate_tolerance && [set master [flavour $cell $step]] ne ""} {
                set was [$cell getMaster]
                $cell swapMaster $master
                estimate_parasitics -placement
                set next [expr {[mean_insertion $registers $domain] - $domain_mean}]
                if {abs($next) >= abs($error)} {
                    $cell swapMaster $was
                    break
                }
                set error $next
                incr swaps
            }
        }
        estimate_parasitics -placement
        incr trimmed
        puts $report [format "%-9s %-50s %+6.1f ps from the mean, %+6.1f ps after %d flavour steps" \
            $domain [$gate getName] $before $error $swaps]
    }
    puts $report [format "%-9s %d gates trimmed, mean %.1f ps" $domain $trimmed $domain_mean]
}
close $report
puts [read [open $results/reports/4_cts_gates.rpt]]
detailed_placement

# REPAIR
# A level can leave hold to the repair on global routes, where its clock leaves read up to 60 ps
# away from this estimate and hold buffers placed here would cost setup.
estimate_parasitics -placement
repair_timing -setup
if {![info exists cts_repair_hold] || $cts_repair_hold} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# New cells from the tree and the repairs get their supply pins joined.
global_connect

# REPORTS
# The parasitics estimate is kept for the project's own clock, Gray and flat timing checks.
estimate_parasitics -placement -spef_file $results/4_cts.spef
set report [open $results/reports/4_cts_clocks.rpt w]
dict for {domain pins} $sinks {
    foreach clock [list $domain $test_clock] {
        puts $report [format "%-9s sinks on %-9s %5d  mean insertion %6.1f ps" $clock $domain \
            [llength $pins] [mean_insertion $pins $clock]]
    }
}
close $report
report_clock_latency -digits 1 >> $results/reports/4_cts_clocks.rpt
report_clock_skew -digits 1 >> $results/reports/4_cts_clocks.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $results/reports/4_cts_hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]
report_stage 4_cts {supply timing}
set report [open $results/reports/4_cts.rpt a]
puts $report [format "wns_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "whs_ps %.1f" $whs]
close $report
puts [read [open $results/reports/4_cts_clocks.rpt]]

write_stage 4_cts
write_verilog $results/4_cts.v
