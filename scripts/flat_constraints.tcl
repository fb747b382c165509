# EXCEPTIONS ACROSS THE BOUNDARY
# Each level bounds its own share of a path that crosses a partition pin (a reset, tb_gray, the
# settings). On the flat design such a path is bounded once, by the sum of the two shares, from the
# top's start through the partition pin to the partition's end. Exceptions inside either level are
# taken as written, with the partition's clocks renamed to the top clocks on its pins.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
set boundary_top {}
set boundary_lane {}
set port_exceptions {}
set composition_faults {}

proc split_exception {arguments} {
    set parts {value "" flags {} from {} through {} to {}}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-from -to -through}} {
            incr index
            dict lappend parts [string range $argument 1 end] {*}[lindex $arguments $index]
        } elseif {[string match -* $argument]} {
            dict lappend parts flags $argument
        } else {
            dict set parts value $argument
        }
    }
    return $parts
}

proc boundary_pins {objects} {
    set pins {}
    foreach object $objects {
        if {![catch {get_property $object is_hierarchical} hierarchical] && $hierarchical eq "1"} {
            lappend pins $object
        }
    }
    return $pins
}

proc only_ports {objects} {
    foreach object $objects {
        if {[catch {get_property $object is_port} port] || $port ne "1"} {
            return 0
        }
    }
    return [expr {[llength $objects] > 0}]
}

proc exception_arguments {parts value} {
    set arguments {}
    if {$value ne ""} {
        lappend arguments $value
    }
    lappend arguments {*}[dict get $parts flags]
    foreach side {from through to} {
        if {[llength [dict get $parts $side]]} {
            lappend arguments -$side [dict get $parts $side]
        }
    }
    return $arguments
}

proc top_exception {command args} {
    set parts [split_exception $args]
    if {[llength [boundary_pins [dict get $parts from]]]} {
        lappend ::composition_faults "top: $command from a partition pin is not joined"
        return
    }
    set pins [boundary_pins [concat [dict get $parts to] [dict get $parts through]]]
    if {[llength $pins]} {
        lappend ::boundary_top [list $command $parts]
        return
    }
    if {[only_ports [dict get $parts from]] && ![llength [dict get $parts to]] && ![llength [dict get $parts through]]} {
        lappend ::port_exceptions [list $command $parts]
    }
    original_$command {*}$args
}

proc lane_exception {command args} {
    set parts [split_exception $args]
    if {[llength [boundary_pins [dict get $parts to]]]} {
        lappend ::composition_faults "u_lane$::current_lane: $command to a partition pin is not joined"
        return
    }
    if {[llength [boundary_pins [concat [dict get $parts from] [dict get $parts through]]]]} {
        lappend ::boundary_lane [list $::current_lane $command $parts]
        return
    }
    original_$command {*}$args
}

# Ports of the partition become its pins, and its clocks the top's clocks on those pins.
proc lane_ports {args} {
    set patterns [lindex $args end]
    with_output_to_variable message {current_instance}
    set pins [get_pins -quiet [lmap pattern $patterns {string cat u_lane$::current_lane/ $pattern}]]
    with_output_to_variable message [list current_instance u_lane$::current_lane]
    return $pins
}

proc lane_clocks {args} {
    set names [lmap name [lindex $args end] {expr {[dict exists $::clock_names $name] ? [dict get $::clock_names $name] : $name}}]
    original_get_clocks {*}[lrange $args 0 end-1] $names
}

proc compose_constraints {} {
    global exception_commands lanes sdc
    foreach command [concat $exception_commands get_ports get_clocks] {
        rename $command original_$command
    }

    # TOP
    foreach command $exception_commands {
        proc $command {args} "top_exception $command {*}\$args"
    }
    proc get_ports {args} {original_get_ports {*}$args}
    proc get_clocks {args} {original_get_clocks {*}$args}
    read_sdc $sdc

    # PARTITIONS
    set ignored {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell set_load
        set_input_delay set_output_delay source}
    foreach command $ignored {
        rename $command kept_$command
        proc $command {args} {}
    }
    set measured [expr {[info commands at_mean_arrival] ne ""}]
    if {$measured} {
        rename at_mean_arrival kept_at_mean_arrival
    }
    proc at_mean_arrival {clock} {list -clock $clock}
    foreach command $exception_commands {
        proc $command {args} "lane_exception $command {*}\$args"
    }
    proc get_ports {args} {lane_ports {*}$args}
    proc get_clocks {args} {lane_clocks {*}$args}
    foreach lane $lanes {
        set ::current_lane $lane
        set ::clock_names {}
        foreach port {lane_clk core_clk test_clk} {
            set pin [get_pins -quiet u_lane$lane/$port]
            set clocks [expr {[llength $pin] ? [get_property $pin clocks] : {}}]
            if {[llength $clocks] == 1} {
                dict set ::clock_names $port [get_name [lindex $clocks 0]]
            }
        }
        with_output_to_variable message [list current_instance u_lane$lane]
        kept_source [readable CHECK_LANE_SDC]
        with_output_to_variable message {current_instance}
    }
    foreach command $ignored {
        rename $command {}
        rename kept_$command $command
    }
    rename at_mean_arrival {}
    if {$measured} {
        rename kept_at_mean_arrival at_mean_arrival
    }
    foreach command [concat $exception_commands get_ports get_clocks] {
        rename $command {}
        rename original_$command $command
    }

    # BOUNDARY
    set used {}
    foreach entry $::boundary_lane {
        lassign $entry lane command lane_parts
        set pins [boundary_pins [concat [dict get $lane_parts from] [dict get $lane_parts through]]]
        set feeding [get_fanin -to $pins -flat -startpoints_only]
        set covered {}
        foreach top $::boundary_top {
            lassign $top top_command top_parts
            if {$top_command ne $command || [lsort [dict get $top_parts flags]] ne [lsort [dict get $lane_parts flags]]} {
                continue
            }
            set shared [lmap pin $pins {expr {[lsearch -exact [lmap other [concat [dict get $top_parts to] [dict get $top_parts through]] {get_full_name $other}] [get_full_name $pin]] >= 0 ? $pin : [continue]}}]
            if {![llength $shared]} {
                continue
            }
            dict set used $top 1
            set value [expr {[dict get $lane_parts value] eq "" ? "" : [dict get $top_parts value] + [dict get $lane_parts value]}]
            set parts [dict create value $value flags [dict get $lane_parts flags] from [dict get $top_parts from] \
                through $shared to [dict get $lane_parts to]]
            $command {*}[exception_arguments $parts $value]
            foreach pin $shared {
                dict set covered [get_full_name $pin] 1
            }
        }
        foreach top $::port_exceptions {
            lassign $top top_command top_parts
            if {$top_command ne $command || [lsort [dict get $top_parts flags]] ne [lsort [dict get $lane_parts flags]]} {
                continue
            }
            set names [lmap pin $feeding {get_full_name $pin}]
            set ports [lmap port [dict get $top_parts from] {expr {[get_full_name $port] in $names ? $port : [continue]}}]
            if {![llength $ports]} {
                continue
            }
            set value [expr {[dict get $lane_parts value] eq "" ? "" : [dict get $top_parts value] + [dict get $lane_parts value]}]
            set parts [dict create value $value flags [dict get $lane_parts flags] from $ports through $pins to [dict get $lane_parts to]]
            $command {*}[exception_arguments $parts $value]
            foreach pin $pins {
                dict set covered [get_full_name $pin] 1
            }
        }
        set alone [lmap pin $pins {expr {[dict exists $covered [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
        if {[llength $alone]} {
            lappend ::composition_faults "u_lane$lane: $command [dict get $lane_parts flags] from [lrange $alone 0 2] has no share in the top"
        }
    }
    foreach top $::boundary_top {
        if {![dict exists $used $top]} {
            lassign $top command parts
            lappend ::composition_faults "top: $command [dict get $parts flags] to [lrange [lmap pin [dict get $parts to] {get_full_name $pin}] 0 2] has no share in a partition"
        }
    }
}
