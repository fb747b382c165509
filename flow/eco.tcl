source flow/common.tcl
set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set report [open $results/reports/6_eco_trim.rpt w]

# SRAM CLOCK TRIM
# The SRAM branches are balanced on placement estimates, and the routed SRAM clock pins land up to
# 25 ps from the flops' mean, which alone takes the core_clk skew to the limit. On the extracted
# routes a late branch loses the delay cell next to its branch buffer where that brings its SRAM
# nearer the flops' mean. An early branch is left as it is: a cell added there brought its own
# wire and moved the SRAM 36 ps, from 17.5 ps early to 18.9 ps late (scratch s6).
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] in [list $sram_master plover_lane]} {
        continue
    }
    lappend flop_pins $pin
}
# The late arrival is read, which with the slow and fast corners loaded is the slow corner's. The
# timer's arrival report takes one corner only.
proc late_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}
set flop_mean [late_mean $flop_pins]
puts $report [format "core_clk  flops          late mean of %d sinks %6.1f ps" [llength $flop_pins] $flop_mean]

# Each gate's branch: its delay cells, in order from the trunk, and the SRAM clock pins behind it.
proc branch_of {gate} {
    set cells {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set cells [linsert $cells 0 [$driver getInst]]
        set net [input_net [$driver getInst]]
    }
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal]} { continue }
            foreach load [[$output getNet] getITerms] {
                if {[[[$load getInst] getMaster] getName] eq $::sram_master} {
                    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                }
            }
        }
    }
    list $cells $pins
}

set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set inst
}]
set edits {}
foreach gate $gates {
    lassign [branch_of $gate] cells pins
    set delays [lmap cell $cells {
        if {[[$cell getMaster] getName] ne $cts_delay_cell} { continue }
        set cell
    }]
    set error [expr {[late_mean $pins] - $flop_mean}]
    set steps 0
    if {[llength $delays]} {
        set cell [lindex $delays end]
        set step [expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise] \
            - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
        if {$error > $step / 2} {
            set steps 1
        }
    }
    dict set edits [$gate getName] [list $cells $delays $steps $error]
}

# Only the nets around a removed cell change and are routed again; the trunk and the other
# branches keep their wires, and no cell moves.
remove_fillers
global_route -start_incremental
set changed_nets {}
dict for {name edit} $edits {
    lassign $edit cells delays steps error
    if {$steps > 0} {
        set cell [lindex $delays end]
        set before [[[input_net $cell] getFirstOutput] getInst]
        remove_buffers [$cell getName]
        set touched [list $before]
    } else {
        set touched {}
    }
    foreach cell $touched {
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    puts $report [format "core_clk  %-34s SRAM pins %+6.1f ps from the flops' mean, %+d delay cells" \
        $name $error [expr {-$steps}]]
}

dict for {name net} $changed_nets {
    $net setSigType CLOCK
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/6_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# REPAIR ON EXTRACTED WIRES
# A clock that moves changes setup and hold at the SRAM inputs, so both are repaired again at both
# corners with the routing stage's margins. Ten picoseconds more setup margin here made sign-off read
# the worst top path 22 ps later, not earlier.
filler_placement $fill_cells
global_connect
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
global_connect

# SIGN-OFF PARASITICS
# Our own extraction read long wires up to 15 ps faster a net than sign-off's does (official run 11:
# u_stream.u_fifo2.next_word[20] +23.9 ps here, -4.3 ps at sign-off, from the same layout), so the last
# rounds are timed on the extraction that sign-off runs, at both corners from the one rules file.
proc signoff_parasitics {name} {
    if {![info exists ::env(EXTRACT_RUN)] || $::env(EXTRACT_RUN) eq ""} {
        error "EXTRACT_RUN is not set: the ECO cannot time its rounds on sign-off's extraction"
    }
    write_def $::results/$name.def
    set ::env(EXTRACT_DEF) $::results/$name.def
    set ::env(EXTRACT_SPEF) $::results/$name.spef
    exec {*}$::env(EXTRACT_RUN) flow/extract_top.tcl > $::results/logs/${name}_extract.log 2>@1
    foreach each $::corners {
        read_spef -corner [string tolower $each] $::results/$name.spef
    }
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# A round repairs on sign-off's parasitics, legalizes only new and resized cells, and routes again
# only the nets whose pins changed, moved or were split.
set round 0
while {1} {
    signoff_parasitics 6_eco_signoff
    set wns [sta::worst_slack -max]
    set whs [sta::worst_slack -min]
    puts [format "signoff parasitics round %d: wns %.1f ps, whs %.1f ps" $round $wns $whs]
    if {($wns >= $routed_setup_margin && $whs >= 0) || $round == $signoff_rounds} {
        break
    }
    incr round

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
    }
    remove_fillers
    global_route -start_incremental
    # Hold goes first, because its buffers at the SRAM inputs cost setup that only a later setup
    # repair wins back (with hold last, sign-off read -0.2 ps at an SRAM input). Setup repair then
    # keeps every buffer.
    repair_timing -hold -hold_margin $routed_hold_margin -skip_cell_moves
    repair_timing -setup -setup_margin $routed_setup_margin -skip_cell_moves -skip_buffer_removal

    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    dict for {name was} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lindex $was 0] ne [[$inst getMaster] getName] || [lindex $was 1] ne [$inst getLocation]} {
            foreach net [lindex $was 2] { dict set changed $net 1 }
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            foreach net [signal_nets $inst] { dict set changed $net 1 }
        }
    }
    set rerouted 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts [format "signoff parasitics round %d: %d nets routed again" $round $rerouted]
    global_route -end_incremental
    detailed_route -output_drc $results/reports/6_eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    filler_placement $fill_cells
    global_connect
}

# REPORTS
foreach gate $gates {
    lassign [branch_of $gate] cells pins
    puts $report [format "core_clk  %-34s SRAM pins %+6.1f ps from the flops' mean after the trim" \
        [$gate getName] [expr {[late_mean $pins] - $flop_mean}]]
}
puts $report [format "signoff parasitics: %d repair rounds" $round]
close $report
write_stage 6_eco
write_verilog $results/6_eco.v
file copy -force $results/6_eco_signoff.spef $results/6_eco.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/reports/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $results/reports/6_eco_hold.rpt
set tns [sta::total_negative_slack -max]
report_stage 6_eco {supply timing}
source flow/routing_figures.tcl
lassign [routing_figures $results/reports/6_eco_drc.rpt] unrouted router_drc
set report [open $results/reports/6_eco.rpt a]
puts $report [format "unrouted_nets %d" $unrouted]
puts $report [format "router_drc %d" $router_drc]
puts $report [format "wns_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "whs_ps %.1f" $whs]
close $report
puts [read [open $results/reports/6_eco_trim.rpt]]
puts [read [open $results/reports/6_eco.rpt]]
