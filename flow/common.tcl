set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# TIMING LIBRARIES
# One corner a session, because views written with several corners loaded mix their delays.
foreach liberty [concat $::env(LIBERTY_$corner) $::env(MACRO_LIBERTY_$corner)] {
    read_liberty $liberty
}

source flow/$level.tcl

# STAGE FILES
proc read_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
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
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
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

# STAGE FIGURES
# Cells exclude taps and fill. Utilization counts cells, taps and macros over the core, and the
# SLVT share counts cells.
proc report_stage {name} {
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
        set used_area [expr {$used_area + $area}]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP BLOCK}} {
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
    close $report
    puts [read [open $::results/reports/$name.rpt]]
}
