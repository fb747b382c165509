set check_name flat_timing
set read_exceptions 1

source [file join [file dirname [info script]] flat_constraints.tcl]

source [file join [file dirname [info script]] flat_design.tcl]

if {$flat} {
    check [expr {[llength $composition_faults] == 0}] constraints/boundary/$mode \
        "[llength $boundary_lane] partition exceptions at its pins, [llength $composition_faults] not joined with a share of the top [lrange $composition_faults 0 2]"
}
if {!$top_tree} {
    puts "NOTE the top has no clock tree yet: clocks are ideal on the whole design"
}

# UNCONSTRAINED ENDPOINTS
# An endpoint reached only from an asynchronous port counts as unconstrained to the timer, but the
# port's set_max_delay bounds it, which a finite setup slack shows.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    set loose {}
    set bounded 0
    foreach line [split $text "\n"] {
        if {![string match "  *" $line]} {
            continue
        }
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set ends [expr {[llength $pin] ? [find_timing_paths -to $pin -path_delay max -group_path_count 1] : {}}]
        if {[llength $ends] && [ps [[lindex $ends 0] slack]] < 1e6} {
            incr bounded
        } else {
            lappend loose $name
        }
    }
    check [expr {[llength $loose] == 0 && $bounded + [llength $loose] == $count}] constraints/unconstrained/$mode \
        "[llength $loose] endpoints without a constraint [lrange $loose 0 2], $bounded more bounded by a maximum delay alone"
} elseif {[string match -nocase *unconstrained* $text]} {
    result FAIL constraints/unconstrained/$mode "unparsed: [string range $text 0 120]"
} else {
    result PASS constraints/unconstrained/$mode "0 endpoints without a constraint"
}

# SLACK
# Setup and hold are judged at every corner that the check is run at.
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    set where ""
    foreach end $ends {
        set slack [ps [$end slack]]
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name [lindex [[$end path] pins] 0]]
        }
    }
    set overall [sta::worst_slack -$delay]
    if {![string is double -strict $overall] || $overall > 1e6} {
        result FAIL $check/$mode/$corner "no path is timed ($overall)"
        continue
    }
    check [expr {$overall >= 0}] $check/$mode/$corner \
        [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" $overall $total [llength $ends] \
            [expr {$where eq "" ? "" : ", worst at $where"}]]
}
if {[given CHECK_REPORT]} {
    file mkdir [file dirname $::env(CHECK_REPORT)]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(CHECK_REPORT)
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $::env(CHECK_REPORT)
}

finish "$level, $mode, $corner, [expr {$flat ? "flat" : "partition alone"}], [expr {$top_tree ? "propagated" : "ideal"}] clocks"
