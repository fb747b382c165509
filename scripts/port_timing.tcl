proc fail {message} {
    puts "PORT TIMING FAIL: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc given {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# INPUTS
set corner [need PORT_CORNER]
set out [need PORT_OUT]
set neighbour [expr {[given PORT_NEIGHBOUR_PS] ? $::env(PORT_NEIGHBOUR_PS) : 640.0}]
set planned [given PORT_TREE_PS]
if {$planned && $corner ne "SS"} {
    fail "a planned tree cannot be scaled, so only SS is timed; build the tree for $corner"
}
set inputs [concat [need PORT_LEF] [need PORT_LIBERTY] [need PORT_DEF] [need PORT_SDC]]
if {[given PORT_SPEF]} {
    lappend inputs $::env(PORT_SPEF)
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}
file mkdir $out

# LAYOUT
foreach lef $::env(PORT_LEF) {
    read_lef $lef
}
foreach liberty $::env(PORT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(PORT_DEF)

# PORTS UNDER CHECK
# A partition judges here only the ports that face the chip. Its ports that face the top's registers
# are timed across the hierarchy by the flat timing check.
set judged {}
set patterns [expr {[given PORT_PORTS] ? $::env(PORT_PORTS) : "*"}]
foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
        fail "no port matches $pattern"
    }
    foreach port $ports {
        dict set judged [get_full_name $port] 1
    }
}

# PARASITICS
if {[given PORT_SPEF]} {
    read_spef $::env(PORT_SPEF)
    set parasitics "parasitics from $::env(PORT_SPEF)"
} else {
    set parasitics "parasitics estimated from placement"
    source [need PORT_RC]
    estimate_parasitics -placement
}

# PORT BUDGETS AS WRITTEN
# The ports under check keep only the budgets against the neighbours' clock, which are set further
# down. With both on one port the timer mixes the two clocks in a search from or to the port, and
# the own mean arrival is sign-off's to judge. Every other port keeps its delays as written.
set budgets {}

proc take_delay {direction args} {
    set value ""
    set clock ""
    set sides {max min}
    set objects [lindex $args end]
    for {set index 0} {$index < [llength $args] - 1} {incr index} {
        set argument [lindex $args $index]
        switch -- $argument {
            -clock {
                set named [lindex $args [incr index]]
                if {[catch {get_name $named} clock]} {
                    set clock [get_name [get_clocks $named]]
                }
            }
            -reference_pin {
                incr index
            }
            -max - -min {
                set sides [string range $argument 1 end]
            }
            -add_delay {}
            default {
                if {![string is double -strict $argument]} {
                    fail "set_${direction}_delay with $argument is not read by this check"
                }
                set value $argument
            }
        }
    }
    if {$clock eq "" || $value eq ""} {
        fail "set_${direction}_delay without a clock or a value: $args"
    }
    set others {}
    foreach object $objects {
        set name [expr {[catch {get_full_name $object} full] ? $object : $full}]
        if {[dict exists $::judged $name]} {
            foreach side $sides {
                dict set ::budgets $clock $direction $name $side $value
            }
        } else {
            lappend others $object
        }
    }
    if {[llength $others]} {
        original_set_${direction}_delay {*}[lrange $args 0 end-1] $others
    }
}

# A layout placed before its tree has ideal clocks carrying the planned insertion, so its SDC is read as before the tree.
set ::clock_tree_built [expr {!$planned}]
foreach direction {input output} {
    rename set_${direction}_delay original_set_${direction}_delay
    proc set_${direction}_delay {args} "take_delay $direction {*}\$args"
}
read_sdc $::env(PORT_SDC)
foreach direction {input output} {
    rename set_${direction}_delay {}
    rename original_set_${direction}_delay set_${direction}_delay
}
set tree [expr {$planned ? [need PORT_TREE_PS] : 0}]
if {![dict size $budgets]} {
    fail "the SDC sets no delay on a port under check"
}
set budgeted {}
dict for {clock directions} $budgets {
    dict for {direction ports} $directions {
        foreach port [dict keys $ports] {
            dict set budgeted $port 1
        }
    }
}
set unbudgeted [lmap port [dict keys $judged] {expr {[dict exists $budgeted $port] ? [continue] : $port}}]
if {[given PORT_PORTS] && [llength $unbudgeted]} {
    fail "no port delay on [join $unbudgeted {, }]"
}

# UNCERTAINTY AS READ
set written [file join $out port_timing_$corner.sdc]
write_sdc -no_timestamp $written
set uncertainty {}
set channel [open $written]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_clock_uncertainty } $line]} {
        if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) (?:\[get_clocks \{([^\}]+)\}\]|(\S+))$} $line -> check value listed single]} {
            fail "unparsed constraint: $line"
        }
        foreach clock [string trim "$listed $single"] {
            dict set uncertainty $clock $check $value
        }
    }
}
close $channel

# OWN TREES
# Each clock's mean insertion at this corner. A virtual clock reaches no register of this level
# (the top's lane launch clocks) and takes the ratio of the clocks that do.
set means {}
if {$planned} {
    set_clock_latency $tree [all_clocks]
}
foreach clock [dict keys $budgets] {
    if {$planned} {
        dict set means $clock $tree
    } elseif {[get_property [get_clocks $clock] is_virtual]} {
        dict set means $clock 0.0
    } else {
        dict set means $clock [mean_clock_arrival $clock]
    }
}
set reference [file join $out mean_arrival_SS.txt]
if {$corner eq "SS"} {
    set channel [open $reference w]
    puts $channel $means
    close $channel
}
if {![file readable $reference]} {
    fail "$reference is missing: run SS first"
}
set channel [open $reference]
set slow [read $channel]
close $channel
set ratios {}
dict for {clock mean} $means {
    if {[dict exists $slow $clock] && [dict get $slow $clock] > 0 && $mean > 0} {
        dict set ratios $clock [expr {$mean / [dict get $slow $clock]}]
    }
}
if {![dict size $ratios]} {
    fail "no clock reaches a register, so the tree cannot be scaled"
}
set average [expr {[tcl::mathop::+ {*}[dict values $ratios]] / [dict size $ratios]}]

# NEIGHBOUR CLOCKS
# A virtual clock per budgeted clock, with the neighbours' latency scaled to this corner, takes the
# budgets of the ports under check.
set latencies {}
dict for {clock directions} $budgets {
    set ratio [expr {[dict exists $ratios $clock] ? [dict get $ratios $clock] : $average}]
    set latency [expr {$neighbour * $ratio}]
    set outside ext_$clock
    create_clock -name $outside -period [get_property [get_clocks $clock] period]
    set_clock_latency -source $latency [get_clocks $outside]
    foreach check {setup hold} {
        if {[dict exists $uncertainty $clock $check]} {
            set_clock_uncertainty -$check [dict get $uncertainty $clock $check] [get_clocks $outside]
        }
    }
    dict set latencies $clock $latency
    dict for {direction ports} $directions {
        dict for {port sides} $ports {
            dict for {side delay} $sides {
                set_${direction}_delay -clock $outside -add_delay -$side $delay [get_ports $port]
            }
        }
    }
}

# PORT GROUPS
# A group is one bus or one single port on one clock, so the scan ports of each domain stand apart.
set groups {}
foreach direction {input output} {
    dict for {clock directions} $budgets {
        if {![dict exists $directions $direction]} {
            continue
        }
        foreach port [lsort -dictionary [dict keys [dict get $directions $direction]]] {
            regsub {\[\d+\]$} $port {} name
            dict lappend groups [list $clock $direction $name] $port
        }
    }
}

# REPORT
set table {}
lappend table "corner $corner, neighbour insertion $neighbour ps at SS, [expr {$planned ? "planned trees of $tree ps" : "propagated trees"}], $parasitics"
if {[llength $unbudgeted]} {
    lappend table "ports without a port delay, not judged: [join [lsort -dictionary $unbudgeted] { }]"
}
lappend table [format "%-22s %-12s %-6s %5s %8s %8s %9s %9s  %s" group clock way ports own_ps ext_ps setup_ps hold_ps worst]
set misses {}
set paths ""
dict for {key ports} $groups {
    lassign $key clock direction name
    set objects [get_ports $ports]
    set row {}
    set worst ""
    foreach {check side} {setup max hold min} {
        set way [list [expr {$direction eq "input" ? "-from" : "-to"}] $objects]
        set ends [find_timing_paths {*}$way -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no $check path of $name ($direction, ext_$clock) was found"
        }
        set slack 1e9
        foreach end $ends {
            set value [ps [$end slack]]
            if {$value < $slack} {
                set slack $value
                set found $end
                set pins [[$end path] pins]
                set span "[get_full_name [lindex $pins end]] to [get_full_name [lindex $pins 0]]"
            }
        }
        set port [get_full_name [lindex $pins [expr {$direction eq "input" ? "end" : 0}]]]
        set timed [get_name [get_property $found [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
        if {$port ni $ports || $timed ne "ext_$clock"} {
            fail "the $check search for $name gave a path of $port on $timed"
        }
        if {$slack < 0} {
            lappend misses [format "FAIL %s/%s/%s %.1f ps, %s" $name $clock $check $slack $span]
        }
        lappend row $slack
        if {$check eq "setup" || [lindex $row 1] < [lindex $row 0]} {
            set worst "$check $span"
        }
        with_output_to_variable text [list report_checks {*}$way -path_delay $side -format full_clock_expanded -digits 1]
        append paths $text
    }
    set own [expr {[get_property [get_clocks $clock] is_virtual] ? "-" : [format %.1f [dict get $means $clock]]}]
    lappend table [format "%-22s %-12s %-6s %5d %8s %8.1f %9.1f %9.1f  %s" $name $clock $direction [llength $ports] \
        $own [dict get $latencies $clock] {*}$row $worst]
}
set report [open [file join $out port_timing_$corner.rpt] w]
puts $report [join $table "\n"]
puts $report $paths
close $report
puts [join $table "\n"]
foreach miss $misses {
    puts $miss
}
if {[llength $misses]} {
    fail "[llength $misses] interface checks have negative slack against the neighbours' clock at $corner"
}
puts "PORT TIMING PASS: $corner"
