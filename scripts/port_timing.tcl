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

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# INPUTS
set corner [need PORT_CORNER]
set out [need PORT_OUT]
set neighbour [expr {[info exists ::env(PORT_NEIGHBOUR_PS)] ? $::env(PORT_NEIGHBOUR_PS) : 640.0}]
set extracted [expr {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""}]
set planned [expr {!$extracted && [info exists ::env(PORT_TREE_PS)] && $::env(PORT_TREE_PS) ne ""}]
if {$planned && $corner ne "SS"} {
    fail "a placed layout has no tree to scale, so only SS is timed; route it for $corner"
}
foreach path [concat [need PORT_LEF] [need PORT_LIBERTY] [need PORT_DEF] [need PORT_SDC]] {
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

# PARASITICS AND CONSTRAINTS
# A layout placed before its tree has ideal clocks carrying the planned insertion, so its SDC is read as before the tree.
if {$extracted} {
    read_spef $::env(PORT_SPEF)
} else {
    source [need PORT_RC]
    estimate_parasitics -placement
}
set ::clock_tree_built [expr {!$planned}]
read_sdc $::env(PORT_SDC)
set tree [expr {$planned ? [need PORT_TREE_PS] : 0}]

# PORT BUDGETS AS READ
# The budgets are taken from the constraints as the timer holds them, so the check follows every edit of the SDC.
set written [file join $out port_timing_$corner.sdc]
write_sdc -no_timestamp $written
set budgets {}
set uncertainty {}
set channel [open $written]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\].* -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction delay clock side port]} {
            fail "unparsed constraint: $line"
        }
        dict set budgets $clock $direction $port $side $delay
    } elseif {[regexp {^set_clock_uncertainty } $line]} {
        if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) (?:\[get_clocks \{([^\}]+)\}\]|(\S+))$} $line -> check value listed single]} {
            fail "unparsed constraint: $line"
        }
        set clocks [string trim "$listed $single"]
        foreach clock $clocks {
            dict set uncertainty $clock $check $value
        }
    }
}
close $channel
if {![dict size $budgets]} {
    fail "the SDC sets no port delay"
}

# OWN TREES
# Each clock's mean insertion at this corner. A clock that reaches no register of this level
# (the top's virtual lane launch clocks) takes the ratio of the clocks that do.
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
# A virtual clock per budgeted clock, with the neighbours' latency scaled to this corner and the
# same budgets added beside those against the own mean arrival.
dict for {clock directions} $budgets {
    set ratio [expr {[dict exists $ratios $clock] ? [dict get $ratios $clock] : $average}]
    set latency [expr {$neighbour * $ratio}]
    set period [get_property [get_clocks $clock] period]
    set outside ext_$clock
    create_clock -name $outside -period $period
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

# REPORT
set report [open [file join $out port_timing_$corner.rpt] w]
puts $report "corner $corner, neighbour insertion $neighbour ps at SS, [expr {$planned ? "planned trees of $tree ps" : "propagated trees"}], [expr {$extracted ? "extracted" : "estimated"}] parasitics"
puts $report [format "%-12s %-6s %-5s %9s %9s %9s %6s  %s" clock way check own_ps ext_ps slack_ps paths worst]
set failed 0
set paths ""
dict for {clock directions} $budgets {
    foreach direction [dict keys $directions] {
        foreach {check side} {setup max hold min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from [get_clocks ext_$clock] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to [get_clocks ext_$clock] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
            }
            if {![llength $ends]} {
                fail "no $check path of $direction ports against ext_$clock was found"
            }
            set worst ""
            set slack 1e9
            foreach end $ends {
                set value [ps [$end slack]]
                if {$value < $slack} {
                    set slack $value
                    set pins [[$end path] pins]
                    set worst "[get_full_name [lindex $pins end]] to [get_full_name [lindex $pins 0]]"
                }
            }
            if {$slack < 0} {
                incr failed
            }
            set way [expr {$direction eq "input" ? "-from" : "-to"}]
            with_output_to_variable text [list report_checks $way [get_clocks ext_$clock] -path_delay $side -format full_clock_expanded -digits 1]
            append paths $text
            puts $report [format "%-12s %-6s %-5s %9.1f %9.1f %9.1f %6d  %s" $clock $direction $check \
                [dict get $means $clock] [dict get $latencies $clock] $slack [llength $ends] $worst]
        }
    }
}
puts $report $paths
close $report
puts [string trimright [read [open [file join $out port_timing_$corner.rpt]]]]
if {$failed} {
    fail "$failed interface checks have negative slack against the neighbours' clock at $corner"
}
puts "PORT TIMING PASS: $corner"
