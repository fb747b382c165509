set check_name view_timing
set side [expr {[info exists ::env(VIEW_SIDE)] ? $::env(VIEW_SIDE) : ""}]
if {$side ni {flat view}} {
    puts "VIEW TIMING FAIL: VIEW_SIDE is '$side', not flat or view"
    exit 1
}

# The outputs' load in the constraints of the view
set output_load 10

# ROUNDS
# Every port against one clock a round, the other clocks unrelated, with the clock ideal at the block's pin, no delay
# outside and no uncertainty, so that a port's slack is the view's arc itself.
proc time_ports {clocks inputs outputs} {
    set figures {}
    set_clock_groups -asynchronous -name view_rounds {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        foreach port [concat $inputs $outputs] {
            set name [get_full_name $port]
            set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths $way $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    continue
                }
                set end [lindex $ends 0]
                set slack [sta::time_sta_ui [$end slack]]
                if {abs($slack) > 1e6} {
                    continue
                }
                set pins [[$end path] pins]
                set far_pin [lindex $pins [expr {$way eq "-from" ? 0 : "end"}]]
                set far [get_full_name $far_pin]
                set kind [expr {[$end is_path_delay] ? "max_delay" : ([$end is_output_delay] ? "output" : "register")}]
                if {![catch {get_cells -of_objects $far_pin} cell] && [llength $cell] && [get_property $cell is_macro]} {
                    set kind macro
                }
                lappend figures [list port $name $clock $check [format %.1f $slack] $kind $far]
            }
        }
    }
    return $figures
}

proc data_ports {clocks} {
    set sources {}
    foreach clock $clocks {
        foreach pin [get_property [get_clocks $clock] sources] {
            dict set sources [get_full_name $pin] 1
        }
    }
    set inputs [lmap port [all_inputs] {expr {[dict exists $sources [get_full_name $port]] ? [continue] : $port}}]
    list $inputs [all_outputs]
}

if {$side eq "flat"} {
    # FLAT DESIGN
    # The constraints that the view was written from, without their port delays, because each round sets its own.
    set read_exceptions 1
    set timing_views 1
    foreach direction {input output} {
        rename set_${direction}_delay view_set_${direction}_delay
        proc set_${direction}_delay {args} {}
    }
    source [file join [file dirname [info script]] flat_constraints.tcl]
    source [file join [file dirname [info script]] flat_design.tcl]
    foreach direction {input output} {
        rename set_${direction}_delay {}
        rename view_set_${direction}_delay set_${direction}_delay
    }
    check [expr {[llength $composition_faults] == 0}] constraints/boundary [concat [llength $composition_faults] \
        "partition exceptions not joined with a share of the top" [lrange $composition_faults 0 2]]

    set clocks [lsort [lmap clock [all_clocks] {expr {[get_property $clock is_virtual] ? [continue] : [get_name $clock]}}]]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_load $output_load [all_outputs]

    # CLOCK TREES
    # Latest late and earliest early rising arrival at the registers of each clock, which the view gives as the
    # clock tree paths of the clock's pin. The clock muxes pass the functional clocks and test_clk together while
    # test_mode is free, and a pin's arrival is the latest of every clock that reaches it, so each family is
    # measured with test_mode set for its mode.
    set figures {}
    foreach clock $clocks {
        set_case_analysis [expr {$clock eq "test_clk" ? 1 : 0}] [get_ports test_mode]
        set waveform [lmap edge [[get_clocks $clock] waveform] {format %.3f [sta::time_sta_ui $edge]}]
        lappend figures [list clock $clock [get_property [get_clocks $clock] period] $waveform]
        set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
        set latest -1e9
        set earliest 1e9
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
                continue
            }
            if {$late - $edge > $latest} {
                set latest [expr {$late - $edge}]
                set latest_pin [get_full_name $pin]
            }
            if {$early - $edge < $earliest} {
                set earliest [expr {$early - $edge}]
                set earliest_pin [get_full_name $pin]
            }
        }
        if {$latest < -1e8} {
            result FAIL tree/$clock "no register is reached by $clock"
            continue
        }
        lappend figures [list tree $clock max [format %.1f $latest] $latest_pin]
        lappend figures [list tree $clock min [format %.1f $earliest] $earliest_pin]
    }
    unset_case_analysis [get_ports test_mode]

    lassign [data_ports $clocks] inputs outputs
    lappend figures {*}[time_ports $clocks $inputs $outputs]
    set channel [open [need VIEW_FIGURES] w]
    puts $channel [join $figures "\n"]
    close $channel
    finish "flat figures of $level, $corner, [llength $figures] lines in $::env(VIEW_FIGURES)"
}

# VIEW SESSION
set misses 0
proc result {verdict item text} {
    global misses
    if {$verdict eq "FAIL"} {
        incr misses
    }
    puts [format "%-4s %-44s %s" $verdict $item $text]
}

proc stop {text} {
    puts "FAIL input $text"
    puts "CHECK view_timing FAIL"
    exit 1
}

foreach name {VIEW_LIBERTY VIEW_NETLIST VIEW_FIGURES VIEW_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [list $::env(VIEW_LIBERTY) $::env(VIEW_NETLIST) $::env(VIEW_FIGURES)] {
    if {![file readable $path]} {
        stop "$path cannot be read"
    }
}
set corner $::env(VIEW_CORNER)
set static [expr {[info exists ::env(VIEW_STATIC_PORTS)] ? $::env(VIEW_STATIC_PORTS) : ""}]
set tolerance [expr {[info exists ::env(VIEW_TOLERANCE_PS)] ? $::env(VIEW_TOLERANCE_PS) : 5.0}]

# FLAT FIGURES
set channel [open $::env(VIEW_FIGURES)]
set flat_lines [split [string trim [read $channel]] "\n"]
close $channel
set periods {}
set flat {}
set trees {}
foreach line $flat_lines {
    switch -- [lindex $line 0] {
        clock {dict set periods [lindex $line 1] [lrange $line 2 3]}
        tree {dict set trees [lindex $line 1] [lindex $line 2] [lrange $line 3 4]}
        port {dict set flat [lrange $line 1 3] [lrange $line 4 6]}
        default {stop "unparsed line in $::env(VIEW_FIGURES): $line"}
    }
}
if {![dict size $periods] || ![dict size $flat]} {
    stop "$::env(VIEW_FIGURES) holds no clocks or no port figures"
}

# WRAPPER
# One instance of the view's cell, with the ports of the routed top's netlist.
set channel [open $::env(VIEW_LIBERTY)]
set liberty [read $channel]
close $channel
if {![regexp {cell \("?([A-Za-z_][A-Za-z0-9_]*)"?\)} $liberty -> cell]} {
    stop "no cell in $::env(VIEW_LIBERTY)"
}
set channel [open $::env(VIEW_NETLIST)]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*[A-Za-z_][A-Za-z0-9_]*;} \
    [string range $text 0 [string first "endmodule" $text]]]
set names [lmap line $declarations {string trim [lindex [split [string trim $line ";"] " \]"] end]}]
if {![llength $names]} {
    stop "no port declarations in $::env(VIEW_NETLIST)"
}
set wrapper [file join [file dirname $::env(VIEW_FIGURES)] view_wrapper_$corner.v]
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join $names {, }]);"
puts $channel [join [lmap line $declarations {string trim $line}] "\n"]
puts $channel "$cell view ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(VIEW_LIBERTY)
read_verilog $wrapper
if {[catch {link_design view_wrapper} message]} {
    stop "the view does not link: $message"
}
# CLOCKS, LOADS AND DERATES
# The clocks are propagated, because with an ideal clock the timer takes the view's clock tree paths out of its arcs.
dict for {clock timing} $periods {
    lassign $timing period waveform
    create_clock -name $clock -period $period -waveform $waveform [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $output_load [all_outputs]

# The chip derates the view's delays as it does every cell's, by the 5% of the constraints. Its checks
# already hold the block's own derated paths, and a derate on delays leaves them as they are.
set derates {min 0.95 max 1.05}
set_timing_derate -early -cell_delay [dict get $derates min]
set_timing_derate -late -cell_delay [dict get $derates max]

# CLOCK TREES
# The view's clock tree paths at an ideal clock slew, read from the Liberty file and derated as delays, against
# the flat arrivals.
dict for {clock sides} $trees {
    set at [string first "pin(\"$clock\")" $liberty]
    set block [string range $liberty $at [string first "pin(" $liberty [expr {$at + 4}]]]
    foreach side {max min} {
        lassign [dict get $sides $side] figure pin
        if {$at < 0 || ![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(\[^)\]*\\) \{\\s*values\\(\"(\[-0-9.\]+)" \
                $block -> value]} {
            result FAIL tree/$clock/$side "the view gives no ${side}_clock_tree_path for $clock"
            continue
        }
        set derated [expr {$value * [dict get $derates $side]}]
        set difference [expr {$derated - $figure}]
        result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}] tree/$clock/$side \
            [format "view %.1f ps (%.1f ps before derating), flat %.1f ps, difference %+.1f ps, flat at %s" \
                $derated $value $figure $difference $pin]
    }
}

# PORTS
lassign [data_ports [dict keys $periods]] inputs outputs
set figures {}
foreach line [time_ports [dict keys $periods] $inputs $outputs] {
    dict set figures [lrange $line 1 3] [lrange $line 4 6]
}

# A group is one bus or one port against one clock and one check; its worst difference stands for it.
set groups {}
foreach key [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $figures]]] {
    lassign $key port clock check
    regsub {\[\d+\]$} $port {} bus
    dict lappend groups [list $bus $clock $check] $key
}
set compared 0
dict for {group keys} $groups {
    lassign $group bus clock check
    set worst ""
    set largest -1
    set missing {}
    foreach key $keys {
        set in_view [dict exists $figures $key]
        set in_flat [dict exists $flat $key]
        if {!$in_view || !$in_flat} {
            set side [expr {$in_view ? "view only" : "flat only, [join [lrange [dict get $flat $key] 1 2] { to }]"}]
            lappend missing "[lindex $key 0] ($side)"
            continue
        }
        incr compared
        set view_slack [lindex [dict get $figures $key] 0]
        lassign [dict get $flat $key] flat_slack kind far
        set difference [expr {$view_slack - $flat_slack}]
        if {abs($difference) > $largest} {
            set largest [expr {abs($difference)}]
            set worst [format "view %.1f ps, flat %.1f ps, difference %+.1f ps at %s, flat %s %s" \
                $view_slack $flat_slack $difference [lindex $key 0] [expr {$kind eq "register" ? "at" : "$kind at"}] $far]
        }
    }
    set item port/$bus/$clock/$check
    if {$bus in $static} {
        puts [format "%-4s %-44s %s" NOTE $item "not compared: held by case analysis in every signed-off mode"]
        continue
    }
    set bounded [lmap key $keys {
        expr {[dict exists $flat $key] && [lindex [dict get $flat $key] 1] eq "max_delay" ? $key : [continue]}
    }]
    if {[llength $bounded] == [llength $keys]} {
        lassign [dict get $flat [lindex $bounded 0]] flat_slack kind far
        set view_slack [expr {[dict exists $figures [lindex $bounded 0]] ? [lindex [dict get $figures [lindex $bounded 0]] 0] : "none"}]
        puts [format "%-4s %-44s %s" NOTE $item [concat "not compared: flat timing bounds the path by a maximum delay" \
            "of the constraints ($flat_slack ps of slack to $far), the view gives a $check check at $view_slack ps"]]
        continue
    }
    if {[llength $missing]} {
        result FAIL $item "[llength $missing] of [llength $keys] ports timed on one side only: [lrange $missing 0 2]"
    }
    if {$worst ne ""} {
        result [expr {$largest <= $tolerance ? "PASS" : "FAIL"}] $item "[llength $keys] ports, $worst"
    }
}
if {!$compared} {
    result FAIL ports "no port was timed on both sides"
}
puts "NOTE plover_top view against flat timing at $corner, $compared port figures compared, tolerance $tolerance ps, $misses misses"
puts "CHECK view_timing [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
