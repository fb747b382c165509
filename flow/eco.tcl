source flow/common.tcl
set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use
regsub {_(R|L|SL)$} $cts_delay_cell "" cts_delay_family

# SIGN-OFF PARASITICS
# Our own extraction read long wires up to 15 ps faster a net than sign-off's does (official run 11:
# u_stream.u_fifo2.next_word[20] +23.9 ps here, -4.3 ps at sign-off, from the same layout), so the clock
# trim and the last repair rounds are timed on the extraction that sign-off runs, at both corners from
# the one rules file. The constraints are read again on it, so that the port budgets count from the
# register nearest the mean on these wires, as sign-off's do.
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
    read_constraints $::env(SDC)
}

set routed_parasitics 1
set block [ord::get_db_block]
set report [open $results/reports/6_eco_trim.rpt w]

# CLOCK TRIM
# The branches were balanced on placement estimates, and the routed top read its leaves later and
# its SRAM and partition branches earlier on sign-off's extraction than on ours (official run 12:
# core_clk skew 121.8 ps flat on sign-off's parasitics, 112.0 ps on ours). The trim times the
# routed clock on sign-off's extraction and moves a branch by swapping the threshold voltage of its
# cells, whose three flavours share footprint and pins, so no cell moves and no wire changes.
signoff_parasitics 6_eco_trim
set_case_analysis 0 [get_ports $test_mode_port]

# Late arrivals are read, which with the slow and fast corners loaded are the slow corner's.
proc late {pin} {
    get_property $pin arrival_max_rise
}

proc late_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late $pin]}]
    }
    expr {$total / [llength $pins]}
}

# One flavour faster (-1) or slower (+1), or "" at the end of the range.
set flavours {SL L R}
proc flavour_step {inst step} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(R|L|SL)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    return $stem[lindex $::flavours $index]
}

proc swap {inst master} {
    replace_cell [get_cells [$inst getName]] $master
}

# Cells are swapped one at a time, slowest flavour first when the pins are late and fastest first
# when they are early, while each swap brings the pins' late mean nearer the target. The cells
# nearest the pins go first, because a swap further up also changes the slew that every later cell
# sees and moved an SRAM by 16 ps, twice a swap near its gate.
proc trim_branch {cells pins target} {
    set cells [lreverse $cells]
    set error [expr {[late_mean $pins] - $target}]
    set swaps 0
    while {abs($error) > $::clock_trim_tolerance} {
        set step [expr {$error > 0 ? -1 : 1}]
        set order [expr {$step < 0 ? {R L} : {SL L}}]
        set chosen ""
        foreach flavour $order {
            foreach cell $cells {
                if {$chosen eq "" && [string match *_$flavour [[$cell getMaster] getName]]
                        && [flavour_step $cell $step] ne ""} {
                    set chosen $cell
                }
            }
        }
        if {$chosen eq ""} {
            break
        }
        set was [[$chosen getMaster] getName]
        swap $chosen [flavour_step $chosen $step]
        set next [expr {[late_mean $pins] - $target}]
        if {abs($next) >= abs($error)} {
            swap $chosen $was
            break
        }
        set error $next
        incr swaps $step
    }
    list $error $swaps
}

proc delay_cells {cells} {
    lmap cell $cells {
        if {![string match $::cts_delay_family* [[$cell getMaster] getName]]} { continue }
        set cell
    }
}

set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] in [list $sram_master plover_lane]} {
        continue
    }
    lappend flop_pins $pin
}
set flop_mean [late_mean $flop_pins]
puts $report [format "core_clk  flops          late mean of %d sinks %6.1f ps on sign-off's extraction" \
    [llength $flop_pins] $flop_mean]

# LATE SUBTREES
# A tree buffer all of whose flops arrive more than clock_trim_late after the flops' mean is made
# faster, from the trunk down. On official run 12 one branch of 14 leaves read 10 ps later on
# sign-off's extraction than on ours and held the latest sinks, 21 ps after the mean.
set below {}
foreach pin $flop_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        dict lappend below [[$driver getInst] getName] $pin
        set net [input_net [$driver getInst]]
    }
}
set buffers [lsort -integer -decreasing -index 1 [lmap name [dict keys $below] {
    list $name [llength [dict get $below $name]]
}]]
set sped 0
foreach entry $buffers {
    lassign $entry name count
    set inst [$block findInst $name]
    set pins [dict get $below $name]
    while {1} {
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {late $pin}]]
        set faster [flavour_step $inst -1]
        if {$earliest - $flop_mean <= $clock_trim_late || $faster eq ""} {
            break
        }
        swap $inst $faster
        incr sped
        puts $report [format "core_clk  %-34s %4d flops from %+6.1f ps after the mean, now %s" \
            $name $count [expr {$earliest - $flop_mean}] $faster]
    }
}
set flop_mean [late_mean $flop_pins]
set flop_latest [tcl::mathfunc::max {*}[lmap pin $flop_pins {late $pin}]]
puts $report [format "core_clk  flops          %d tree buffers faster, late mean %6.1f ps, latest %6.1f ps" \
    $sped $flop_mean $flop_latest]

# EARLY GATES
# The builder balances the gated branches only coarsely, and the registers behind some gates read
# 15 ps or more before the flops' mean, which set the earliest sink of the domain. A gate whose
# registers come more than clock_trim_early before the mean is made slower, with the buffers behind
# it, by the same flavour steps.
proc gated_flops {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            lappend pins {*}[gated_flops [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc gated_buffers {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend cells $inst {*}[gated_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $cells
}

set slowed 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set pins [gated_flops [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} {
        continue
    }
    set before [expr {[late_mean $pins] - $flop_mean}]
    if {$before >= -$clock_trim_early} {
        continue
    }
    lassign [trim_branch [concat [list $gate] [gated_buffers [[$gate findITerm GCLK] getNet]]] $pins $flop_mean] after swaps
    incr slowed
    puts $report [format "core_clk  %-34s %4d flops %+6.1f ps from the flops' mean, %+6.1f ps after %+d flavour steps" \
        [$gate getName] [llength $pins] $before $after $swaps]
}
puts $report [format "core_clk  early gates    %d made slower" $slowed]

# SRAM BRANCHES
# Each gate's branch: its cells in order from the trunk, and the SRAM clock pins behind it.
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

# The register gates have no SRAM behind them and keep the trees that the builder balanced.
set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![llength [lindex [branch_of $inst] 1]]} { continue }
    set inst
}]
foreach gate $gates {
    lassign [branch_of $gate] cells pins
    set before [expr {[late_mean $pins] - $flop_mean}]
    lassign [trim_branch [delay_cells $cells] $pins $flop_mean] after swaps
    puts $report [format "core_clk  %-34s SRAM pins %+6.1f ps from the flops' mean, %+6.1f ps after %+d flavour steps" \
        [$gate getName] $before $after $swaps]
}

# PARTITION BRANCHES
# A partition's core sinks lie behind its pin by the views' mean insertion, which the flat design
# reads later by partition_late_offset, so each pin is trimmed to the flops' mean less both.
set insertion [read [open $results/views/plover_lane_core_insertion.txt]]
set partitions [lsort [lmap inst [$block getInsts] {
    if {![regexp $partition_pattern [$inst getName]]} { continue }
    set inst
}]]
set pin_target [expr {$flop_mean - [dict get $insertion core_clk] - [dict get $partition_late_offset core_clk]}]
foreach partition $partitions {
    set pin [get_pins [$partition getName]/core_clk]
    set cells {}
    set net [[$partition findITerm core_clk] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] > 2} {
            break
        }
        set cells [linsert $cells 0 [$driver getInst]]
        set net [input_net [$driver getInst]]
    }
    set before [expr {[late $pin] - $pin_target}]
    lassign [trim_branch [delay_cells $cells] [list $pin] $pin_target] after swaps
    puts $report [format "core_clk  %-34s pin %+6.1f ps from its target %6.1f ps, %+6.1f ps after %+d flavour steps" \
        [$partition getName] $before $pin_target $after $swaps]
}

# SHIFT
# In shift every sink runs on test_clk. The top's own sinks hang behind the delay cells on the clock
# mux's test input, which are trimmed until the flops' late mean meets the partitions' sinks, taken
# as each test_clk pin's arrival plus the views' mean insertion and the flat offset.
set_case_analysis 1 [get_ports $test_mode_port]
# The mux is found up the tree from a flop, through buffers and, for a gated flop, its gate.
set mux [[[[$block findInst [get_full_name [get_cells -of_objects [lindex $flop_pins 0]]]] findITerm CLK] getNet] getFirstOutput]
while {1} {
    set inst [$mux getInst]
    if {[is_buffer $inst]} {
        set mux [[input_net $inst] getFirstOutput]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set mux [[[$inst findITerm CLK] getNet] getFirstOutput]
    } else {
        break
    }
}
set cells {}
foreach iterm [[$mux getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq $test_clock} {
        set net [$iterm getNet]
        while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
            set cells [linsert $cells 0 [[$net getFirstOutput] getInst]]
            set net [input_net [[$net getFirstOutput] getInst]]
        }
    }
}
set total 0.0
foreach partition $partitions {
    set total [expr {$total + [late [get_pins [$partition getName]/$test_clock]]}]
}
set shift_target [expr {$total / [llength $partitions] + [dict get $insertion test_clk] \
    + [dict get $partition_late_offset test_clk]}]
set before [expr {[late_mean $flop_pins] - $shift_target}]
lassign [trim_branch [delay_cells $cells] $flop_pins $shift_target] after swaps
puts $report [format "test_clk  flops          %+6.1f ps from the partitions' sinks %6.1f ps, %+6.1f ps after %+d flavour steps" \
    $before $shift_target $after $swaps]
unset_case_analysis [get_ports $test_mode_port]

# REPAIR ON EXTRACTED WIRES
# A clock that moves changes setup and hold at the SRAM inputs, so both are repaired again at both
# corners with the routing stage's margins. Ten picoseconds more setup margin here made sign-off read
# the worst top path 22 ps later, not earlier. The routed layout's violations stand until a round
# routes again.
file copy -force $results/reports/5_route_drc.rpt $results/reports/6_eco_drc.rpt
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules"
global_connect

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

# HOLD ON A SIDE BRANCH
# Where a hold path and a setup path part and meet again ahead of the flop, a hold buffer at the D
# pin costs the long branch its setup and repair refuses it (cfg_valid to u_config.buffer_ready: the
# short AO32 branch and the long AO33 branch meet at one NAND2, -6.5 ps of hold at FF). From each
# endpoint still short of hold the walk goes back along the input with the least hold slack to the
# first input pin that has the setup room, and puts one buffer in front of that pin alone: the
# fastest flavour whose delay at FF gives the hold margin, or at least neighbour_hold_floor, and
# whose delay at SS fits the setup there. Delays are those of a BUFx2 with a short wire.
set side_buffers {
    BUFx2_ASAP7_75t_SL  8.0 17.0
    BUFx2_ASAP7_75t_L  10.0 21.0
    BUFx2_ASAP7_75t_R  12.0 29.0
}
set neighbour_hold_floor 2.0
set side_chain_most 6
proc side_branch_buffers {} {
    set inserted 0
    foreach endpoint [all_registers -data_pins] {
        set hold [get_property $endpoint slack_min]
        if {![string is double -strict $hold] || $hold >= 0 || abs($hold) > 1e29} {
            continue
        }
        set pin $endpoint
        set chained 0
        for {set step 0} {$step < 8} {incr step} {
            set room [get_property $pin slack_max]
            set chosen ""
            foreach goal [list $::routed_hold_margin $::neighbour_hold_floor] {
                foreach {cell fast slow} $::side_buffers {
                    if {$chosen eq "" && $hold + $fast >= $goal && $room - $slow >= 0} {
                        set chosen $cell
                    }
                }
            }
            if {$chosen ne ""} {
                insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name hold_side -net_name hold_side
                incr inserted
                break
            }
            # A deficit that no one buffer covers, as behind a late leaf at SS (cfg_valid to
            # u_config.buffer_ready, -36.3 ps), takes the slowest buffer that the setup room allows, and
            # the pin is judged again, up to side_chain_most buffers in front of it.
            set slowest ""
            foreach {cell fast slow} $::side_buffers {
                if {$room - $slow >= 0} {
                    set slowest $cell
                }
            }
            if {$slowest ne "" && $chained < $::side_chain_most} {
                insert_buffer -buffer_cell $slowest -load_pins $pin -buffer_name hold_side -net_name hold_side
                incr inserted
                incr chained
                set hold [get_property $endpoint slack_min]
                if {$hold >= $::routed_hold_margin} {
                    break
                }
                incr step -1
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {![llength $driver]} {
                break
            }
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
                break
            }
            # Among the inputs on the endpoint's worst hold path, whose hold slack is the endpoint's, the walk
            # takes the one with the most setup room, where a buffer is likeliest to fit.
            set next ""
            set short ""
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                set slack [get_property $input slack_min]
                if {![string is double -strict $slack] || abs($slack) >= 1e29} {
                    continue
                }
                if {$next eq "" || $slack < [get_property $next slack_min]} {
                    set next $input
                }
                if {$slack <= $hold + 0.05
                        && ($short eq "" || [get_property $input slack_max] > [get_property $short slack_max])} {
                    set short $input
                }
            }
            if {$short ne ""} {
                set next $short
            }
            if {$next eq ""} {
                break
            }
            set pin $next
        }
    }
    return $inserted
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
    puts [format "signoff parasitics round %d: %d side branch hold buffers" $round [side_branch_buffers]]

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

# NEIGHBOURS' SETUP
# The inputs that the neighbours launch carry the hold buffers that our own-mean hold at FF asks for,
# and repair leaves their setup against the neighbours short where the capture flops sit on an early
# leaf (-4.0 ps at cfg_data[31] after the rounds, with +9.7 ps of hold at FF). A buffer one flavour
# faster takes about 2.4 times as much delay at SS as at FF, so the buffers from each port to its
# first fork are made faster one swap at a time, nearest the port first, while the setup through them
# stays under the setup margin and every path through them keeps the hold margin. A port that still
# misses setup then trades hold down to neighbour_hold_floor, which stays above the 1 to 1.6 ps by
# which the flow reads these hold paths worse than sign-off. A swap changes no footprint or pin, so no
# wire changes and the extraction stands.
set neighbour_inputs {cfg_valid cfg_data[*] cfg_last out_ready}
set swapped 0

proc speed_chain {chain out setup_goal hold_floor} {
    foreach inst $chain {
        while {[get_property $out slack_max] < $setup_goal && [set faster [flavour_step $inst -1]] ne ""} {
            set was [[$inst getMaster] getName]
            set setup [get_property $out slack_max]
            swap $inst $faster
            if {[get_property $out slack_min] < $hold_floor || [get_property $out slack_max] <= $setup} {
                swap $inst $was
                break
            }
            incr ::swapped
        }
    }
}

foreach port [get_ports $neighbour_inputs] {
    set chain {}
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {[llength [set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst]} {
            break
        }
        lappend chain $inst
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {![llength $chain]} {
        continue
    }
    set out [get_pins [[lindex $chain end] getName]/Y]
    set before [get_property $out slack_max]
    speed_chain $chain $out $routed_setup_margin $routed_hold_margin
    if {[get_property $out slack_max] < 0} {
        speed_chain $chain $out 0 $neighbour_hold_floor
    }
    set after [get_property $out slack_max]
    if {$after != $before} {
        puts $report [format "neighbour %-22s setup %+6.1f ps, %+6.1f ps after the swaps, hold %+6.1f ps" \
            [get_full_name $port] $before $after [get_property $out slack_min]]
    }
}
puts $report [format "neighbour inputs: %d flavour swaps" $swapped]
set wns [sta::worst_slack -max]
set whs [sta::worst_slack -min]

# REPORTS
# The trimmed branches once more, after the repair rounds, on the last extraction.
set_case_analysis 0 [get_ports $test_mode_port]
set flop_mean [late_mean $flop_pins]
set flop_latest [tcl::mathfunc::max {*}[lmap pin $flop_pins {late $pin}]]
puts $report [format "core_clk  flops          late mean %6.1f ps, latest %6.1f ps after the repairs" $flop_mean $flop_latest]
foreach gate $gates {
    lassign [branch_of $gate] cells pins
    puts $report [format "core_clk  %-34s SRAM pins %+6.1f ps from the flops' mean after the repairs" \
        [$gate getName] [expr {[late_mean $pins] - $flop_mean}]]
}
set_case_analysis 1 [get_ports $test_mode_port]
puts $report [format "test_clk  flops          %+6.1f ps from the partitions' sinks after the repairs" \
    [expr {[late_mean $flop_pins] - $shift_target}]]
unset_case_analysis [get_ports $test_mode_port]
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
