set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
foreach library [$db getLibs] {
    if {[$library findSite $site_name] ne "NULL"} {
        set site [$library findSite $site_name]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# OUTLINE
# Release 1.0's outline is kept, so that the top's floorplan stands. The netlist, with every flop
# counted as its scan twin, must still fit it at the first utilization, which leaves the growth
# to routing within the partition's 68%.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set rows $outline_rows
set sites $outline_sites
set start [expr {$cell_area / ($rows * $row_height * $sites * $site_width)}]
if {$start > $first_utilization} {
    error [format "the netlist fills %.1f%% of the outline, over the first utilization of %.0f%%" \
        [expr {100 * $start}] [expr {100 * $first_utilization}]]
}
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts [format "outline: cells %.1f um2 with scan, core %.2f x %.2f um, %d rows" \
    $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows]

# PINS
# Lane inputs face the front end on the west edge, everything on core_clk faces the deskew
# memories on the east edge. The lane clock enters at mid-height, level with the clock mux.
set die [$block getDieArea]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side east
    foreach pattern $west_ports {
        if {[string match $pattern $name]} {
            set side west
        }
    }
    lappend $side $name
}
# The west pins are few and fixed in bit order, level with the clock at mid-height. The pins that
# meet the top's timebase and settings registers are fixed in the north corner of the east edge,
# above the deskew memories that the top places along the rest of that edge.
set west [lsort -dictionary [lsearch -all -inline -not $west $centre_clock_port]]
set half [expr {[llength $west] / 2}]
set west [linsert $west $half $centre_clock_port]
set y [expr {$die_height / 2 - $half * $west_pin_pitch}]
foreach name $west {
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
}

set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set north {}
foreach pattern $north_east_ports {
    lappend north {*}[lsort -dictionary [lsearch -all -inline -glob $east $pattern]]
}
set y [expr {$die_height - $north_east_pin_pitch}]
foreach name $north {
    place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $north_east_pin_pitch}]
}
if {$y < $die_height - $north_east_depth} {
    error "north-east pins reach [expr {$die_height - $y}] um below the corner"
}

# The other east pins keep the places that the pin placer gave them in release 1.0, whatever the
# netlist now holds. Placed again, 89 of them moved.
source flow/plover_lane_pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# LANE CLOCK MUX
# The mux roots the lane clock tree, so it is fixed at the core centre, on the first free sites
# of the middle row, before the placer sees it.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set mux {}
foreach iterm [[[$block findBTerm $centre_clock_port] getNet] getITerms] {
    lappend mux [$iterm getInst]
}
set mux [lsort -unique $mux]
if {[llength $mux] != 1} {
    error "expected one cell on $centre_clock_port, found [llength $mux]"
}
set mux [lindex $mux 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $centre_y && $centre_y < [$box yMax]} {
        set centre_row $row
    }
}
set row_box [$centre_row getBBox]
set step [$site getWidth]
set x [expr {[$row_box xMin] + (($centre_x - [$row_box xMin]) / $step) * $step}]
set width [[$mux getMaster] getWidth]
set blocked 1
while {$blocked} {
    set blocked 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || $inst eq $mux} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] \
                && [$box xMin] < $x + $width && [$box xMax] > $x} {
            set x [$box xMax]
            set blocked 1
        }
    }
}
$mux setOrient [$centre_row getOrient]
$mux setLocation $x [$row_box yMin]
$mux setPlacementStatus FIRM
puts "clock mux [$mux getName] fixed at [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]"
