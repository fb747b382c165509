set check_name clocks
set read_exceptions 0
source [file join [file dirname [info script]] flat_design.tcl]

# TARGETS
# Plover-CDR requirements, item 8, from the top's ports. A partition alone is held to its share,
# the limit less the top's budget from its port to the partition pin (Plover-CDR specification,
# Clock insertion and skew).
set insertion_limit 640.0
set skew_limit 120.0
set top_share {lane_clk 30.0 core_clk 430.0 test_clk 150.0}
if {!$top_tree} {
    stop input/tree "the top has no clock tree, so its clocks are ideal and have no insertion to measure"
}
if {$flat} {
    set expected [dict get {func {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3} shift {test_clk}} $mode]
} else {
    set expected [dict get {func {lane_clk core_clk} shift {test_clk}} $mode]
    puts "NOTE partition level: insertion from the partition's clock pins, held to the limit less the top's share, because the top has no clock tree yet"
}

# SINKS
# Every register and SRAM clock pin is a sink of the clock that reaches it in this mode. The
# registers are rising-edge, so the rising arrival is taken, late derate for the latest sink and
# early derate for the earliest. Skew is the latest less the earliest, less the late and early
# difference on the trunk that every sink of the domain shares, where both see the same edge.
set clocked {}
set unclocked {}
set mixed {}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
# An SRAM's write clock has checks but no output arc, so the SRAMs' clock pins are added by name.
foreach macro [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock] == 1} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
foreach pin [dict values $sinks] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        lappend unclocked [get_full_name $pin]
    } elseif {[llength $clocks] > 1} {
        lappend mixed "[get_full_name $pin] ([join $clocks {, }])"
    } else {
        dict lappend clocked [lindex $clocks 0] $pin
    }
}
check [expr {[llength $unclocked] == 0}] sinks/unclocked/$mode \
    "[llength $unclocked] clock pins reached by no clock [lrange $unclocked 0 2]"
check [expr {[llength $mixed] == 0}] sinks/one_clock/$mode \
    "[llength $mixed] clock pins reached by more than one clock [lrange $mixed 0 1]"

# GATED SINKS
# The registers behind each clock gate are found through the netlist, apart from the timer, and
# each must be measured below in this mode. A timer that passes no edge through a gate whose test
# enable is held high would otherwise drop them from the figures unseen.
proc gated_sinks {net sinks} {
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
            continue
        }
        set name [get_full_name $load]
        if {[dict exists $sinks $name]} {
            lappend found $name
            continue
        }
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[gated_sinks [get_nets -quiet -of_objects $output] $sinks]
            }
        }
    }
    return $found
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gated {}
foreach gate $gates {
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
        foreach name [gated_sinks [get_nets -quiet -of_objects $output] $sinks] {
            dict set gated $name [get_full_name $gate]
        }
    }
}
set measured {}

# INSERTION AND SKEW
foreach clock $expected {
    if {![dict exists $clocked $clock]} {
        result FAIL insertion/$mode/$clock "no sink is reached by $clock"
        continue
    }
    set pins [dict get $clocked $clock]
    set edge [ps [lindex [[get_clocks $clock] waveform] 0]]
    set latest -1e9
    set earliest 1e9
    set total 0.0
    set trunk [clock_network [lindex $pins 0]]
    set missing {}
    foreach pin $pins {
        set network [clock_network $pin]
        set trunk [dict filter $trunk script {node difference} {dict exists $network $node}]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            lappend missing [get_full_name $pin]
            continue
        }
        set late [expr {$late - $edge}]
        set early [expr {$early - $edge}]
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        set total [expr {$total + ($late + $early) / 2.0}]
        dict set measured [get_full_name $pin] [expr {($late + $early) / 2.0}]
    }
    if {[llength $missing]} {
        result FAIL arrival/$mode/$clock "[llength $missing] sinks without an arrival [lrange $missing 0 2]"
        continue
    }
    set mean [expr {$total / [llength $pins]}]
    set limit $insertion_limit
    set from "top port"
    if {!$flat} {
        set limit [expr {$insertion_limit - [dict get $top_share $clock]}]
        set from "partition pin, top's share [dict get $top_share $clock] ps"
    }
    check [expr {$latest <= $limit}] insertion/$mode/$clock \
        [format "latest %.1f ps at %s, mean %.1f ps, %d sinks, limit %.0f ps from the %s" \
            $latest $latest_pin $mean [llength $pins] $limit $from]
    set credit [tcl::mathfunc::max 0.0 {*}[dict values $trunk]]
    set skew [expr {$latest - $earliest - $credit}]
    check [expr {$skew <= $skew_limit}] skew/$mode/$clock \
        [format "%.1f ps, earliest %.1f ps at %s, less %.1f ps of the shared trunk, limit %.0f ps" \
            $skew $earliest $earliest_pin $credit $skew_limit]
}
set unmeasured [lmap name [dict keys $gated] {expr {[dict exists $measured $name] ? [continue] : $name}}]
set gated_total 0.0
foreach name [dict keys $gated] {
    if {[dict exists $measured $name]} {
        set gated_total [expr {$gated_total + [dict get $measured $name]}]
    }
}
set gated_mean [expr {[dict size $gated] > [llength $unmeasured] ? $gated_total / ([dict size $gated] - [llength $unmeasured]) : 0.0}]
check [expr {[llength $unmeasured] == 0}] gated/$mode \
    [format "%d registers behind %d clock gates, %d not measured %s, their mean insertion %.1f ps" \
        [dict size $gated] [llength $gates] [llength $unmeasured] [lrange $unmeasured 0 2] $gated_mean]

foreach clock [dict keys $clocked] {
    if {$clock ni $expected} {
        result FAIL insertion/$mode/$clock "[llength [dict get $clocked $clock]] sinks on a clock that this mode does not expect"
    }
}

finish "$level, $mode, $corner, [expr {$flat ? "flat from the top ports" : "partition from its pins"}]"
