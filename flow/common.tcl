set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# TIMING LIBRARIES
# One corner a session for views and placement, because views written with several corners
# loaded mix their delays. Repair after routing loads the slow and the fast corner together.
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}[string tolower $corners]
    foreach each $corners {
        foreach liberty [concat $::env(LIBERTY_$each) $::env(MACRO_LIBERTY_$each)] {
            read_liberty -corner [string tolower $each] $liberty
        }
    }
} else {
    foreach liberty [concat $::env(LIBERTY_$corner) $::env(MACRO_LIBERTY_$corner)] {
        read_liberty $liberty
    }
}

source flow/$level.tcl

# STAGE FILES
# CONSTRAINTS
# The queries are counted while the constraints are read, so that a name that matches nothing
# shows in the stage report and fails CI, which only warnings would not.
set unmatched_constraints 0
proc read_constraints {file} {
    set ::unmatched_constraints 0
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::flow_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::flow_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                incr ::unmatched_constraints
                puts "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query ""
        rename ::flow_$query $query
    }
    if {$failed} {
        error $message
    }
}

# Clock wires are estimated on M5, where the trees are routed, instead of the platform's figure
# for mixed layers, which is almost three times as resistive.
proc read_stage {name} {
    read_db $::results/$name.odb
    read_constraints $::env(SDC)
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc write_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# SCAN TWINS
# DFFHQNx1 to x3 have scan flops of the same drive and the same QN output.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $master -> drive suffix]} {
        return SDFHx${drive}_$suffix
    }
    return ""
}

# CLOCK NETWORK
proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The port that drives a net through buffers alone, if any.
proc port_behind {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return ""
        }
        set net [input_net [$driver getInst]]
    }
    [lindex [$net getBTerms] 0] getName
}

# A flop belongs to the functional clock that reaches its clock pin through buffers, clock gates
# and the clock mux of its domain.
proc clock_domain {net} {
    while {1} {
        set port [port_behind $net]
        if {$port in $::functional_clocks} {
            return $port
        }
        while {[$net getFirstOutput] ne "NULL" && [is_buffer [[$net getFirstOutput] getInst]]} {
            set net [input_net [[$net getFirstOutput] getInst]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set port [port_behind [$iterm getNet]]
                if {$port in $::functional_clocks} {
                    return $port
                }
            }
        }
        return ""
    }
}

# Mean arrival of one clock at the given clock pins, midway between early and late as sign-off
# counts it. The arrival is read per clock, because the clock muxes pass both of their clocks
# to the timer whatever the test mode is.
proc mean_insertion {pins clock} {
    set total 0.0
    set count 0
    set head "($clock ^) r "
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no arrival of $clock at [llength $pins] clock pins"
    }
    expr {$total / $count}
}

# STAGE CHECKS
# Macros must lie fixed inside the core, on the manufacturing grid, and apart from each other.
proc macro_violations {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
    set faults 0
    foreach entry $macros {
        set inst [lindex $entry 0]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
                || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
                || [$box xMin] % $grid || [$box yMin] % $grid} {
            incr faults
        }
        foreach other $macros {
            set other [lindex $other 0]
            if {$other ne $inst} {
                set other_box [$other getBBox]
                if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                    incr faults
                }
            }
        }
    }
    return $faults
}

# Every supply pin of every instance must sit on VDD or VSS.
proc unconnected_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                incr faults
            }
        }
    }
    return $faults
}

# The enable and test enable of every clock gate, timed by the gate's own gating checks.
proc gate_enables {} {
    get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && is_clock == 0"
}

# Register data pins, gate enables and outputs that no setup check reaches in any mode of the
# constraints, and apart from them those held by a tie cell: registers that the synthesis keeps
# although the source loads them with a constant, so that register names still match the source.
proc unconstrained_endpoints {} {
    set open 0
    set constant 0
    foreach pin [concat [all_registers -data_pins] [gate_enables] [all_outputs]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e29} {
            continue
        }
        set tied 0
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tied 1
            }
        }
        if {$tied} {
            incr constant
        } else {
            incr open
        }
    }
    list $open $constant
}

# STAGE FIGURES
# Cells exclude taps, fill and decap. Utilization counts cells, taps and macros over the core,
# and the SLVT share counts cells.
proc report_stage {name {checks {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set flops 0
    set scan 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP BLOCK}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set master_name [$master getName]
        if {[string match *_ASAP7_75t_SL $master_name]} {
            incr slvt
        }
        if {[regexp {^(DFF|SDF)} $master_name]} {
            incr flops
        }
        if {[string match SDF* $master_name]} {
            incr scan
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    file mkdir $::results/reports
    set report [open $::results/reports/$name.rpt w]
    puts $report [format "cells %d" $cells]
    puts $report [format "flops %d" $flops]
    puts $report [format "scan_flops %d" $scan]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    puts $report [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
    puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $report [format "unmatched_constraints %d" $::unmatched_constraints]
    puts $report [format "macro_violations %d" [macro_violations]]
    if {"supply" in $checks} {
        puts $report [format "unconnected_supply_pins %d" [unconnected_supply_pins]]
    }
    if {"timing" in $checks} {
        lassign [unconstrained_endpoints] open constant
        puts $report [format "unconstrained_endpoints %d" $open]
        puts $report [format "constant_endpoints %d" $constant]
    }
    close $report

    # GATING CHECKS
    set enables [gate_enables]
    if {"timing" in $checks && [llength $enables]} {
        set gating $::results/reports/${name}_gating.rpt
        report_checks -path_delay max -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 \
            -format end -digits 1 > $gating
        report_checks -path_delay min -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 \
            -format end -digits 1 >> $gating
    }
    puts [read [open $::results/reports/$name.rpt]]
}
