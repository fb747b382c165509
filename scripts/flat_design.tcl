set misses 0
proc result {verdict item text} {
    global misses
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format "%-4s %-34s %s" $verdict $item $text]
}

proc check {ok item text} {
    result [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

proc finish {summary} {
    global misses check_name
    puts "NOTE $summary, $misses misses"
    puts "CHECK $check_name [expr {$misses ? "FAIL" : "PASS"}]"
    exit [expr {$misses ? 1 : 0}]
}

# A missing input ends the check as a miss, never as a pass.
proc stop {item text} {
    result FAIL $item $text
    finish "stopped before measuring"
}

proc need {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop input/$name "not set"
    }
    return $::env($name)
}

proc given {name} {
    expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}
}

proc readable {name} {
    set paths [need $name]
    foreach path $paths {
        if {![file readable $path]} {
            stop input/$name "$path cannot be read"
        }
    }
    return $paths
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

# The clock network behind a register, walked back from its clock pin through the driver of each
# net and the cell input that carries the clock, as the driver pins with the difference of their
# late and early arrivals. The walk ends at a port or at the partition boundary.
proc clock_network {clock_pin} {
    global network_above
    set found {}
    set pin $clock_pin
    set walked {}
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set late [get_property $driver arrival_max_rise]
        set early [get_property $driver arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || $late < -1e20} {
            break
        }
        set name [get_full_name $driver]
        if {[info exists network_above($name)]} {
            set found [dict merge $found $network_above($name)]
            break
        }
        dict set found $name [expr {$late - $early}]
        lappend walked $name
        # At a clock gate the walk goes on from the clock pin, not from the enable.
        set pin ""
        set clocked ""
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            set arrival [get_property $input arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival > -1e20} {
                set pin $input
                if {$clocked eq "" && [llength [get_property $input clocks]]} {
                    set clocked $input
                }
            }
        }
        if {$clocked ne ""} {
            set pin $clocked
        }
        if {$pin eq ""} {
            break
        }
    }
    # Each driver's own network is kept, so that the walk from the next register stops where it joins.
    foreach name $walked {
        set network_above($name) [dict remove $found {*}[lrange $walked 0 [lsearch -exact $walked $name]-1]]
    }
    return $found
}

# INPUTS
# The flat design is the top's netlist with every partition as its own netlist. Without a top
# netlist the partition is loaded alone and its clock pins stand for the top's ports.
set corner [need CHECK_CORNER]
set mode [need CHECK_MODE]
set flat [given CHECK_TOP_NETLIST]
set level [expr {$flat ? "plover_top" : "plover_lane"}]
set lanes {0 1 2 3}
set lane_prefix [expr {$flat ? "u_lane%d/" : ""}]
set top_tree [expr {$flat ? [given CHECK_TOP_TREE] && $::env(CHECK_TOP_TREE) : 1}]

# Physical views are optional, for a timer that links only against them.
if {[given CHECK_LEFS]} {
    foreach lef [readable CHECK_LEFS] {
        read_lef $lef
    }
}
foreach liberty [readable CHECK_LIBERTY] {
    read_liberty $liberty
}
read_verilog [readable CHECK_LANE_NETLIST]
if {$flat} {
    read_verilog [readable CHECK_TOP_NETLIST]
}
if {[catch {link_design $level} message]} {
    stop input/link "$level does not link: $message"
}
if {$flat} {
    foreach lane $lanes {
        set instance [get_cells -quiet u_lane$lane]
        if {[llength $instance] != 1 || [get_property $instance is_hierarchical] != 1} {
            stop input/partitions "u_lane$lane is not linked as the partition's netlist"
        }
    }
}

# PARASITICS
# One file for the top and one for the partition, which is read into every copy.
if {$flat} {
    read_spef [readable CHECK_TOP_SPEF]
    foreach lane $lanes {
        read_spef -path u_lane$lane [readable CHECK_LANE_SPEF]
    }
} else {
    read_spef [readable CHECK_LANE_SPEF]
}

# Only tie cells and drivers without loads may go without parasitics; any other net is missing from
# the files, which then belong to another netlist.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    lappend missing "(unparsed report: [string range $text 0 80])"
}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    set port 0
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
        set port 1
    }
    if {![llength $driver]} {
        lappend missing $name
        continue
    }
    set net [expr {$port ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set tie [expr {!$port && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
    if {[llength $loads] && !$tie} {
        lappend missing $name
    }
}
check [expr {[llength $missing] == 0}] parasitics/annotated "[llength $missing] driven nets without parasitics [lrange $missing 0 2]"

# CONSTRAINTS
# Checks that measure arrivals read the clocks, modes and derates alone, since a set_max_delay
# with -ignore_clock_latency would take the launching tree out of the arrival and a hold false
# path would leave no early path to measure. A check that times paths on the flat design joins
# the two levels' constraints itself (compose_constraints).
set sdc [readable [expr {$flat ? "CHECK_TOP_SDC" : "CHECK_LANE_SDC"}]]
if {!$read_exceptions} {
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
        rename $command ignored_$command
        proc $command {args} {}
    }
}
set ::clock_tree_built [expr {$read_exceptions && $top_tree}]
if {$flat && $read_exceptions} {
    compose_constraints
} else {
    read_sdc $sdc
}
if {$top_tree} {
    set_propagated_clock [all_clocks]
}
