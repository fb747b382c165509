set check_name gray
set read_exceptions 0
source [file join [file dirname [info script]] flat_design.tcl]

# TARGETS
# Plover-CDR requirements, item 8: bit-to-bit spread and delay of every Gray bus. Measured on the
# partition alone, tb_gray starts at the partition pins and is held to the partition's share
# (Plover-CDR specification, Gray buses).
set spread_limit 100.0
set delay_limit 500.0
set partition_share {spread 30.0 delay 150.0}

# BUSES
# Each bus is found by the RTL names of its Gray register and of the synchronizers' first stages,
# with the bit index in the name. Source and first stage are pin patterns, with %s for the bit.
set buses {}
foreach lane [expr {$flat ? $lanes : {""}}] {
    set prefix [expr {$flat ? [format $lane_prefix $lane] : ""}]
    set tag [expr {$flat ? "u_lane$lane" : "plover_lane"}]
    if {$flat} {
        lappend buses $tag/tb_gray 20 "u_timebase.u_tb_gray$lane.count_gray\[%s\]*/CLK" \
            "${prefix}u_timebase.u_sync_timebase\[%s\].stage\[0\]*/D"
    } else {
        lappend buses $tag/tb_gray 20 "tb_gray\[%s\]" \
            "u_timebase.u_sync_timebase\[%s\].stage\[0\]*/D"
    }
    lappend buses $tag/write_gray 4 "${prefix}u_elastic.write_gray\[%s\]*/CLK" \
        "${prefix}u_elastic.u_sync_write_gray\[%s\].stage\[0\]*/D"
    lappend buses $tag/read_gray 4 "${prefix}u_elastic.read_gray\[%s\]*/CLK" \
        "${prefix}u_elastic.u_sync_read_gray\[%s\].stage\[0\]*/D"
}

# A partition pin has no arrival of its own, so the partition's share is counted from an edge at the pin.
if {!$flat} {
    set_input_delay 0 -clock [get_clocks core_clk] [get_ports {tb_gray[*]}]
}

if {!$top_tree} {
    puts "NOTE the top has no clock tree yet: clocks are ideal, so the spread leaves out the skew between the Gray registers' clock pins"
}

# ARRIVALS
# For each bit the path from its own Gray register to its own first stage is taken, latest with the
# late derate and earliest with the early derate, both counted from the launching clock edge, so the
# skew between the registers' clock pins is part of the spread. The spread of two bits is the
# latest arrival of one less the earliest of the other, less the late and early difference on the
# part of the clock network that they share. The delay of a bit is its latest arrival less the
# latest clock arrival at its register.
proc endpoint_arrival {from to delay} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] != 1} {
        return ""
    }
    set path [[lindex $ends 0] path]
    return [list [ps [$path arrival]] [get_full_name [lindex [$path pins] 0]]]
}

# The common part of two registers' clock networks is counted once: its late and early arrivals
# are the same edge, so their difference is no spread.
proc common_credit {first second} {
    set credit 0.0
    dict for {pin difference} $first {
        if {[dict exists $second $pin]} {
            set credit [expr {max($credit, $difference)}]
        }
    }
    return $credit
}

foreach {bus width source_pattern stage_pattern} $buses {
    set spread_max [expr {$flat || ![string match */tb_gray $bus] ? $spread_limit : [dict get $partition_share spread]}]
    set delay_max [expr {$flat || ![string match */tb_gray $bus] ? $delay_limit : [dict get $partition_share delay]}]
    set found 0
    set bits {}
    set worst_delay -1e9
    set faults {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set from_port [string match tb_gray* $source_pattern]
        set sources [expr {$from_port ? [get_ports -quiet [format $source_pattern $bit]] : [get_pins -quiet [format $source_pattern $bit]]}]
        set stages [get_pins -quiet [format $stage_pattern $bit]]
        if {[llength $sources] != 1 || [llength $stages] != 1} {
            lappend faults "bit $bit: [llength $sources] sources, [llength $stages] first stages"
            continue
        }
        set late [endpoint_arrival $sources $stages max]
        set early [endpoint_arrival $sources $stages min]
        if {$late eq "" || $early eq ""} {
            lappend faults "bit $bit: no path from [get_full_name $sources]"
            continue
        }
        incr found
        set registered [expr {$top_tree && !$from_port}]
        set launch [expr {$registered ? [get_property $sources arrival_max_rise] : 0.0}]
        set delay [expr {[lindex $late 0] - $launch}]
        puts [format "     %-34s bit %2d  late %7.1f  early %7.1f  delay %6.1f ps  %s" $bus $bit [lindex $late 0] [lindex $early 0] $delay [get_full_name $stages]]
        set network [expr {$registered ? [clock_network $sources] : {}}]
        lappend bits [list $bit [lindex $late 0] [lindex $early 0] $network]
        set worst_delay [expr {max($worst_delay, $delay)}]
    }
    check [expr {$found == $width}] bits/$bus "$found of $width bits found[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {; }]" : ""}]"
    if {$found == 0} {
        continue
    }
    set spread -1e9
    foreach first $bits {
        foreach second $bits {
            lassign $first first_bit late - first_network
            lassign $second second_bit - early second_network
            set pair [expr {$late - $early - [common_credit $first_network $second_network]}]
            if {$pair > $spread} {
                set spread $pair
                set pair_bits "bit $first_bit late, bit $second_bit early"
            }
        }
    }
    check [expr {$found == $width && $spread <= $spread_max}] spread/$bus [format "%.1f ps (%s), limit %.0f ps" $spread $pair_bits $spread_max]
    check [expr {$found == $width && $worst_delay <= $delay_max}] delay/$bus [format "%.1f ps, limit %.0f ps" $worst_delay $delay_max]
}

finish "$level, $mode, $corner, [expr {$flat ? "flat" : "partition alone"}], [expr {$top_tree ? "propagated" : "ideal"}] clocks"
