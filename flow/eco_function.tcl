source flow/common.tcl
set ::clock_tree_built 1

# SETTINGS OF THE ECO
# The start database with its sign-off extraction, the start's synthesized netlist and the patched one,
# the prefix of the carried cells and nets, whether restructured cones that share cells with the changed
# ones are proved by the solver, release inverters to swap, the density for placing the new
# cells, the setup margin of the repair on global routes and whether it repairs hold, slew and load,
# and whether every start cell is left as it is.
set start $::env(ECO_START)
set prefix $::env(ECO_PREFIX)
set gray_swaps $::env(ECO_GRAY_SWAPS)
set new_cell_density $::env(ECO_DENSITY)
set global_setup_margin $::env(ECO_SETUP_MARGIN)
set global_hold $::env(ECO_GLOBAL_HOLD)
set global_design $::env(ECO_GLOBAL_DESIGN)
set keep_start_cells $::env(ECO_KEEP_START_CELLS)
read_db $start.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
foreach each $corners {
    read_spef -corner [string tolower $each] $start.spef
}
set routed_parasitics 1
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports $results/logs
set report [open $results/reports/eco_function.rpt w]
puts $report [format "release:     wns %.1f ps, whs %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc is_fill {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}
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

proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst] \
                [$inst getOrient]]
        }
    }
    return $cells
}
set release_cells [snapshot]

# CHANGED LOGIC
# The patched RTL's netlist and the release's are compared endpoint by endpoint: register and macro
# inputs and output ports, matched by name, whose fan-in cone differs in function.
set lefs [concat $::env(LEFS) $::env(MACRO_LEFS)]
set proof [expr {$::env(ECO_PROVE_SHARED) ? "--prove-shared" : ""}]
exec python3 scripts/eco_cones.py --reference $::env(ECO_REFERENCE) --netlist $::env(ECO_NETLIST) \
    --prefix $prefix {*}$proof --lef {*}$lefs --liberty {*}$::env(LIBERTY_SS) --out $results/eco_cones.tcl > $results/logs/eco_cones.log 2>@1
puts [read [open $results/logs/eco_cones.log]]
source $results/eco_cones.tcl
puts $report [format "cone:        %d cells for %d changed endpoints, %d inputs, %d new registers, %d removed registers" \
    $eco_cone_cells $eco_changed_endpoints [llength $eco_leaves] [llength $eco_registers] [llength $eco_removed_registers]]

# Fill leaves the rows before any edit, and incremental routing follows every edit from here.
remove_fillers
global_route -start_incremental

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_open_[$inst getId]_$pin]
        $iterm connect $net
    }
    return $net
}

# NEW REGISTERS
# Each is the scan twin of its synthesized flop, and takes the clock leaf net and scan enable of a
# released register of its domain, its neighbour in the netlist. It joins a chain once placed.
set created {}
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name cell neighbour pins
    set twin [scan_twin $cell]
    if {$twin eq ""} {
        error "$cell of the new register $name has no scan twin"
    }
    # Brackets inside a register's name are escaped in the database, as the netlist reader stores them.
    set inst [odb::dbInst_create $block [master $twin] [string map {"[" "\\[" "]" "\\]"} $name]]
    set neighbour [instance $neighbour]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend created $inst
    lappend new_registers $inst
}

# CONE INPUTS
# A cone input is the net of the register, macro or port of its name. An input port is taken behind
# its port buffer, where it has one.
set nets {}
foreach entry $eco_leaves {
    lassign $entry net kind name pin
    switch $kind {
        register - macro {
            dict set nets $net [output_net [instance $name] $pin]
        }
        port {
            set port_net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            dict set nets $net $port_net
        }
        default {
            error "cone input $net of kind $kind"
        }
    }
}

proc eco_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block $name]
    }
    dict get $::nets $name
}

# CONE CELLS
foreach entry $eco_cells {
    lassign $entry name cell pins
    set inst [odb::dbInst_create $block [master $cell] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend created $inst
}
foreach entry $eco_registers {
    lassign $entry name cell neighbour pins
    set inst [instance $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            output_net $inst [[$iterm getMTerm] getName]
        }
    }
}

# ENDPOINTS
# A register or macro input is moved onto the new cone. An output port takes the new cone at the
# input of its port buffers.
set dead_nets {}
foreach entry $eco_endpoints {
    lassign $entry kind name pin net
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set iterm ""
        set driver [[$bterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set iterm [lindex [lmap each [[$driver getInst] getITerms] {expr {[$each isInputSignal] ? $each : [continue]}}] 0]
            set driver [[$iterm getNet] getFirstOutput]
        }
        if {$iterm eq ""} {
            lappend dead_nets [$bterm getNet]
            $bterm disconnect
            $bterm connect [eco_net $net]
            continue
        }
    } else {
        set iterm [[instance $name] findITerm $pin]
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
    }
    $iterm disconnect
    $iterm connect [eco_net $net]
}

# DEAD LOGIC
# Logic of the released cones that no longer reaches a load is removed, back to the registers,
# macros and ports that fed it. Registers that the patches removed go with their cones.
proc is_logic {inst} {
    set name [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} $name] && ![$inst isDoNotTouch]}
}

proc unloaded {net} {
    expr {![llength [$net getBTerms]] && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}
}

set removed_cells 0
set removed_nets 0
foreach name $eco_removed_registers {
    set inst [instance $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend dead_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
}
set dead_nets [lsort -unique [lmap net $dead_nets {$net getName}]]
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets end]]
    set dead_nets [lrange $dead_nets 0 end-1]
    if {$net eq "NULL" || ![unloaded $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![is_logic $inst]} {
            continue
        }
        set outputs {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
            } else {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        if {[llength [lmap each $outputs {expr {[unloaded $each] ? [continue] : $each}}]]} {
            continue
        }
        odb::dbInst_destroy $inst
        incr removed_cells
        foreach each $outputs {
            if {![llength [$each getITerms]] && ![llength [$each getBTerms]]} {
                odb::dbNet_destroy $each
                incr removed_nets
            }
        }
        lappend dead_nets {*}$inputs
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
global_connect
puts $report [format "edit:        %d cells and registers added, %d cells removed, %d nets removed" \
    [llength $created] $removed_cells $removed_nets]

# PLACEMENT
# A new cell starts at the mean of the placed pins it connects to, taken over a few passes so that
# cells deep in a cone follow their neighbours, and is then legalized with every other cell locked.
proc pin_position {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return ""
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set positions {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $created {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 200} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $positions $neighbour]} {
                    set xy [dict get $positions $neighbour]
                } else {
                    set xy [pin_position $other]
                }
                if {$xy ne ""} {
                    incr sum_x [lindex $xy 0]
                    incr sum_y [lindex $xy 1]
                    incr count
                }
            }
        }
        if {$count} {
            dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set core [$block getCoreArea]
set sum_x 0
set sum_y 0
foreach xy [dict values $positions] {
    incr sum_x [lindex $xy 0]
    incr sum_y [lindex $xy 1]
}
set centre [list [expr {$sum_x / max(1, [dict size $positions])}] [expr {$sum_y / max(1, [dict size $positions])}]]
foreach inst $created {
    if {![dict exists $positions $inst]} {
        puts "[$inst getName] is placed at the centre of the new cells, since no placed cell is near it"
        dict set positions $inst $centre
    }
    lassign [dict get $positions $inst] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# START CELLS
# With ECO_KEEP_START_CELLS set, repair leaves every start cell as it is and works with new cells and
# buffers alone. In the first layout of release 1.2, repair resized 546 start cells in place and
# buffered release paths of the store that the patch does not reach, and its later rounds left one of
# them at -9.8 ps. The cells that were marked already keep their mark.
proc hold_start_cells {hold} {
    if {!$::keep_start_cells} {
        return
    }
    if {$hold} {
        set ::marked {}
        foreach inst [$::block getInsts] {
            if {[dict exists $::release_cells [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::marked $inst
            }
        }
    } else {
        foreach inst $::marked {
            $inst setDoNotTouch 0
        }
        set ::marked {}
    }
}

# Every start cell also goes back to its own place after each repair, and a start cell that repair
# resized keeps its new size only where that fits there. Otherwise it takes its own size back, at the
# threshold voltage that repair chose for it. Repair legalizes a cell that it widens at once, which can
# move it and its neighbours by a site or two even with -skip_cell_moves: a trial that put every resized
# start cell back to its width but not to its place moved 553. The kit's threshold flavours share their
# pins and outline.
proc flavour {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master ""
}

proc overlaps {rows x_min x_max y name} {
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x_max && $x_min < [lindex $span 1] && [lindex $span 2] ne $name} {
            return 1
        }
    }
    return 0
}

proc restore_start_cells {} {
    if {!$::keep_start_cells} {
        return
    }
    set rows {}
    set obstacles {}
    set resized {}
    set placed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::release_cells $name]} {
            continue
        }
        lassign [dict get $::release_cells $name] was location nets orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr placed
        }
        # A resized cell first holds the room of its own size, which the start has free for it.
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        } elseif {[[master $was] getWidth] != [[$inst getMaster] getWidth]} {
            lappend resized $inst
        }
        lassign $location x y
        dict lappend rows $y [list $x [expr {$x + [[master $was] getWidth]}] $name]
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set core [$::block getCoreArea]
    set kept 0
    foreach inst $resized {
        lassign [dict get $::release_cells [$inst getName]] was location
        lassign $location x y
        set x_max [expr {$x + [[$inst getMaster] getWidth]}]
        set y_max [expr {$y + [[$inst getMaster] getHeight]}]
        set fits [expr {$x_max <= [$core xMax] && ![overlaps $rows $x $x_max $y [$inst getName]]}]
        foreach box $obstacles {
            if {$fits && [lindex $box 0] < $x_max && $x < [lindex $box 2] && [lindex $box 1] < $y_max && $y < [lindex $box 3]} {
                set fits 0
            }
        }
        if {$fits} {
            dict lappend rows $y [list $x $x_max [$inst getName]]
            incr kept
        } else {
            set was [master $was]
            regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> threshold
            set target [$::db findMaster [flavour [$was getName]]_ASAP7_75t_$threshold]
            # A flipped cell keeps its far edge through a swap, so its place is set again after it.
            $inst swapMaster [expr {$target eq "NULL" ? $was : $target}]
            $inst setOrient [lindex [dict get $::release_cells [$inst getName]] 3]
            $inst setLocation $x $y
        }
    }
    puts $::report [format "start cells: %d resized in place, %d back to their own width, %d back to their place" \
        $kept [expr {[llength $resized] - $kept}] $placed]
}

# A resized cell of the same width (a threshold voltage swap) is held too, so that only new cells and
# wider ones can move. With start cells kept, every start cell is held and every new cell can move,
# since a start cell back at its place may cover one. Each new cell then keeps a free site on either
# side: packed between held cells and their held wires, new cells left the router short on the pins
# of the first metal (105 violations in a trial of release 1.2).
proc legalize_new {before} {
    if {$::keep_start_cells} {
        set new_cells {}
        foreach inst [$::block getInsts] {
            if {![dict exists $::release_cells [$inst getName]] && ![is_fill $inst] && ![[$inst getMaster] isBlock]} {
                lappend new_cells [$inst getName]
            }
        }
        set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$::keep_start_cells} {
            if {[dict exists $::release_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } elseif {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [[$::db findMaster [lindex [dict get $before $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
# The new cells are then placed again for wire length, timing and room for routes from there, with
# every other cell fixed. From the mean positions alone the first repair started 400 to 480 ps short
# on the patches' trigger lanes. At a density of 0.95 without the routes in view, the new cones packed
# into the holes of the removed ones, and rerouting around them slowed release paths from the lanes
# to the store by up to 50 ps.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_placement -incremental -routability_driven -density $new_cell_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}
legalize_new $release_cells

# SCAN CHAINS
# A new register goes into the chain of the top's own chains right behind the nearest chained flop
# that is not a chain's last, and the chain list of the release is written again with it.
set chains {}
set chain_of {}
set chain_header {}
set chain_file [open [file dirname $start]/reports/scan_chains.rpt]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain domain]} {
        dict set chain_header $chain $domain
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
        dict set chain_of [string trim $line] $chain
    }
}
close $chain_file

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst $new_registers {
    lassign [centre $inst] x y
    set nearest ""
    set best 0
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    dict for {chain members} $chains {
        if {[dict get $chain_header $chain] ne $domain} {
            continue
        }
        foreach member [lrange $members 0 end-1] {
            set other [$block findInst $member]
            if {$other eq "NULL"} {
                continue
            }
            lassign [centre $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $member
                set best $distance
            }
        }
    }
    if {$nearest eq ""} {
        error "no chain for the new register [$inst getName]"
    }
    set chain [dict get $chain_of $nearest]
    set members [dict get $chains $chain]

    # The clock leaf follows the register to its place: the netlist neighbour's leaf can lie far off
    # and late (88 ps behind the capturing lane's leaf on the first run of the patches).
    set previous [$block findInst $nearest]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
    set position [lsearch -exact $members $nearest]
    set next [$block findInst [lindex $members [expr {$position + 1}]]]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $members [expr {$position + 1}] [$inst getName]]
    dict set chain_of [$inst getName] $chain
    puts $report [format "scan:        %s in chain %d behind %s, %.1f um away" [$inst getName] $chain $nearest \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
set chain_file [open $results/reports/scan_chains.rpt w]
dict for {chain members} $chains {
    puts $chain_file [format "chain %d %-8s %6d flops  %s ... %s" $chain [dict get $chain_header $chain] [llength $members] \
        [lindex $members 0] [lindex $members end]]
    foreach member $members {
        puts $chain_file "  $member"
    }
}
close $chain_file

# GRAY BUS INVERTERS
# The inverter that drives each partition's Gray bit named by ECO_GRAY_SWAPS takes the SLVT cell of the
# same footprint, so that it does not move. Release 1.1 swaps those of u_lane0 bit 5 and u_lane1 bit 9,
# which set the widest bit spread into the two partitions.
foreach {partition bit} $gray_swaps {
    set net [[[$block findInst $partition] findITerm "tb_gray\[$bit\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    puts $report [format "gray:        %s drives %s/tb_gray\[%d\], %s to INVx1_ASAP7_75t_SL" \
        [$driver getName] $partition $bit [[$driver getMaster] getName]]
    $driver swapMaster [master INVx1_ASAP7_75t_SL]
}

# REPAIR ON GLOBAL ROUTES
# The new cones are repaired on global routes before any detailed routing, so that the router meets
# their buffers once. Repaired after detailed routing alone, each round's reroute undid part of the
# last round's gain. Release 1.2 leaves hold to the rounds on sign-off's extraction: on global routes
# four release endpoints of u_config read up to 1 ps short, and the repair put 520 buffers around them,
# three of which took the setup slack of the path from u_lane2 to the store down to +0.8 ps. It leaves
# slew and load to them too: on global routes 193 buffers went to nets that the estimate took for long
# or slow at the partitions' edges, and took the top region to 62.0% of its room.
global_route -end_incremental
estimate_parasitics -global_routing
set before_global [snapshot]
global_route -start_incremental
hold_start_cells 1
if {$global_design} {
    repair_design -match_cell_footprint
}
if {$global_hold} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves -match_cell_footprint
}
repair_timing -setup -setup_margin $global_setup_margin -skip_cell_moves -match_cell_footprint -skip_buffer_removal
hold_start_cells 0
restore_start_cells
legalize_new $before_global

# ROUTING
# Only the nets whose pins changed, moved or were split lose their wires and are routed again. With
# start cells kept, a threshold swap keeps its wires, since the flavours' pins are the same.
proc same_master {was now} {
    if {$::keep_start_cells} {
        return [expr {[flavour $was] eq [flavour $now]}]
    }
    expr {$was eq $now}
}

proc reroute {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name was} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![same_master [lindex $was 0] [[$inst getMaster] getName]] || [lindex $was 1] ne [$inst getLocation]
                || [lindex $was 2] ne [signal_nets $inst]} {
            foreach net [lindex $was 2] { dict set changed $net 1 }
            if {$inst ne "NULL"} {
                foreach net [signal_nets $inst] { dict set changed $net 1 }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && ![is_fill $inst]} {
            foreach net [signal_nets $inst] { dict set changed $net 1 }
        }
    }
    set rerouted 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -output_drc $::results/reports/eco_drc.rpt \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer

    # Where the router leaves violations, the nets there and those of the cells within a micron lose
    # their wires and are routed again, at most three times. The held wires around new cells packed
    # between held start cells left it short of tracks.
    for {set pass 0} {$pass < 3} {incr pass} {
        set around [violation_nets $::results/reports/eco_drc.rpt]
        if {![llength $around]} {
            break
        }
        global_route -start_incremental
        foreach name $around {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {![dict exists $changed $name]} {
                dict set changed $name 1
                incr rerouted
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::results/reports/eco_drc.rpt \
            -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    }
    filler_placement $::fill_cells
    global_connect
    return $rerouted
}

proc violation_nets {report} {
    set nets {}
    set boxes {}
    if {![file exists $report]} {
        return $nets
    }
    set margin [[ord::get_db_block] getDbUnitsPerMicron]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] offset [list -1 -1 1 1] {
                expr {round($value * $margin) + $offset * $margin}
            }]
        }
    }
    close $file

    # Cells within a micron of a violation give up the wires of their nets too.
    if {[llength $boxes]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                    foreach net [signal_nets $inst] { dict set nets $net 1 }
                    break
                }
            }
        }
    }
    dict keys $nets
}
set rerouted [reroute $release_cells]
puts $report [format "routing:     %d nets routed again for the edit" $rerouted]

# SIGN-OFF PARASITICS
proc signoff_parasitics {name} {
    if {![info exists ::env(EXTRACT_RUN)] || $::env(EXTRACT_RUN) eq ""} {
        error "EXTRACT_RUN is not set: the ECO cannot time on sign-off's extraction"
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

# REPAIR
# Repair runs without margin, so that it reaches little beyond the changed cones: the release reads at
# most a few picoseconds below zero here, where sign-off reads +18.4 ps. Slew and load of the new nets
# go first, then hold at both corners and setup, with new buffers and resized cells alone. With start
# cells kept, slew and load and hold are repaired only in a round that reads them short, since a hold
# repair pads ends that meet it too.
set repair_rounds 3
set round 0
while {1} {
    signoff_parasitics eco_signoff
    set wns [sta::worst_slack -max]
    set whs [sta::worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts $report [format "round %d:     wns %.1f ps, whs %.1f ps, %d slew and load violations" $round $wns $whs $electrical]
    if {($wns >= 0 && $whs >= 0 && $electrical == 0) || $round == $repair_rounds} {
        break
    }
    incr round
    set before [snapshot]
    remove_fillers
    global_route -start_incremental
    hold_start_cells 1
    if {$electrical > 0 || !$keep_start_cells} {
        repair_design -match_cell_footprint
    }
    if {$whs < 0 || !$keep_start_cells} {
        repair_timing -hold -hold_margin 0 -skip_cell_moves -match_cell_footprint
    }
    repair_timing -setup -setup_margin 0 -skip_cell_moves -match_cell_footprint -skip_buffer_removal
    hold_start_cells 0
    restore_start_cells
    legalize_new $before
    set routed [reroute $before]
    incr rerouted $routed
    puts $report [format "round %d:     %d nets routed again" $round $routed]
}
puts $report [format "nets_rerouted %d" $rerouted]

# FIGURES OF THE ECO
set added 0
set resized 0
set moved 0
set removed 0
set final_cells [snapshot]
dict for {name was} $release_cells {
    if {![dict exists $final_cells $name]} {
        incr removed
        continue
    }
    set now [dict get $final_cells $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        incr resized
    }
    if {[lindex $was 1] ne [lindex $now 1]} {
        incr moved
    }
}
foreach name [dict keys $final_cells] {
    if {![dict exists $release_cells $name]} {
        incr added
    }
}
set names [open $results/reports/eco_cells.txt w]
dict for {name was} $release_cells {
    if {![dict exists $final_cells $name]} {
        puts $names "removed $name"
    } elseif {[lindex $was 1] ne [lindex [dict get $final_cells $name] 1]} {
        puts $names "moved $name"
    }
}
foreach name [dict keys $final_cells] {
    if {![dict exists $release_cells $name]} {
        puts $names "added $name"
    }
}
foreach entry $eco_registers {
    puts $names "register [lindex $entry 0]"
}
close $names
puts $report [format "cells_added %d" $added]
puts $report [format "cells_removed %d" $removed]
puts $report [format "cells_resized %d" $resized]
puts $report [format "cells_moved %d" $moved]
close $report

# REPORTS
write_stage eco
write_verilog $results/eco.v
file copy -force $results/eco_signoff.spef $results/eco.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $results/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $results/reports/eco_hold.rpt
set tns [sta::total_negative_slack -max]
report_stage eco {supply timing}
source flow/routing_figures.tcl
lassign [routing_figures $results/reports/eco_drc.rpt] unrouted router_drc
set report [open $results/reports/eco.rpt a]
puts $report [format "unrouted_nets %d" $unrouted]
puts $report [format "router_drc %d" $router_drc]
puts $report [format "wns_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "whs_ps %.1f" $whs]
close $report
puts [read [open $results/reports/eco_function.rpt]]
puts [read [open $results/reports/eco.rpt]]
