set db [ord::get_db]
set block [ord::get_db_block]

# SYNCHRONIZER FIRST STAGES
# A first stage is known by its name in a synchronizer wrapper, or as a flop whose data comes,
# through buffers alone, from an input port or from a flop of another domain. A chain never ends
# on one, and where its second stage is a scan flop too the first stage is stitched right
# before it, so that its output still drives nothing but that stage.
proc data_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [input_net $inst]
    }
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# SCAN FLOPS BY DOMAIN
set domains {}
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of [$clock_net getName]]} {
        dict set domain_of [$clock_net getName] [clock_domain $clock_net]
    }
    set domain [dict get $domain_of [$clock_net getName]]
    if {$domain eq ""} {
        error "scan flop [$inst getName] has no functional clock"
    }
    dict lappend domains $domain $inst
    dict set flops [$inst getName] $domain
}

# FIRST STAGES AND THEIR SECOND STAGES
set stage_of {}
foreach name [dict keys $flops] {
    if {[regexp {^(.*\.stage\[[0-9]+\])} [plain_name [$block findInst $name]] -> stage]} {
        dict set stage_of $stage $name
    }
}

set first_stages {}
set second_stage {}
foreach name [dict keys $flops] {
    set inst [$block findInst $name]
    set source [data_source [[$inst findITerm D] getNet]]
    if {[string match $synchronizer_first_stage [plain_name $inst]]} {
        lappend first_stages $name
        regexp {^(.*\.stage\[)0\]} [plain_name $inst] -> head
        if {[dict exists $stage_of "${head}1\]"]} {
            set partner [dict get $stage_of "${head}1\]"]
            if {[dict get $flops $partner] eq [dict get $flops $name]} {
                dict set second_stage $name $partner
            }
        }
    } elseif {$source eq "port"} {
        lappend first_stages $name
    } elseif {$source ne "" && [dict exists $flops [$source getName]] \
            && [dict get $flops [$source getName]] ne [dict get $flops $name]} {
        lappend first_stages $name
    }
}

# CHAIN COUNT
# The scan ports of each domain are fixed in the settings, because the constraints time each
# chain against its own clock.
dict for {domain bits} $scan_chains {
    if {![dict exists $domains $domain]} {
        error "scan: no flop on $domain"
    }
    set count [llength [dict get $domains $domain]]
    if {$count > [llength $bits] * $scan_chain_limit} {
        error "scan: $count flops on $domain need more than [llength $bits] chains"
    }
}
foreach domain [dict keys $domains] {
    if {![dict exists $scan_chains $domain]} {
        error "scan: no chain for the flops on $domain"
    }
}

# ORDER BY LOCATION
# A domain's flops are cut into vertical strips, one a chain, and each strip is walked in bands
# of eight rows, turning at the strip's edges.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
dict for {domain bits} $scan_chains {
    set count [llength $bits]
    set located {}
    foreach inst [dict get $domains $domain] {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set size [llength $located]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $located [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
        set walk {}
        foreach entry $strip {
            lassign $entry inst x y
            set row [expr {$y / $band}]
            lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        }
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 2 $walk]
        set members [lmap entry $walk {lindex $entry 0}]
        for {set last [expr {[llength $members] - 1}]} {[[lindex $members $last] getName] in $first_stages} {incr last -1} {}
        if {$last != [llength $members] - 1} {
            set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
        }
        lappend order [list $domain [lindex $bits $chain] $members]
    }
}

# SYNCHRONIZER PAIRS
set position {}
for {set index 0} {$index < [llength $order]} {incr index} {
    foreach inst [lindex $order $index 2] {
        dict set position [$inst getName] $index
    }
}
dict for {first second} $second_stage {
    set from [dict get $position $first]
    set to [dict get $position $second]
    set inst [$block findInst $first]
    set members [lindex $order $from 2]
    set members [lsearch -all -inline -not -exact $members $inst]
    lset order $from 2 $members
    set members [lindex $order $to 2]
    set at [lsearch -exact [lmap member $members {$member getName}] $second]
    lset order $to 2 [linsert $members $at $inst]
    dict set position $first $to
}

# STITCH
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $results/reports/scan_chains.rpt w]
set hop_buffers 0
foreach entry $order {
    lassign $entry domain chain members
    set scan_in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set previous [$scan_in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $scan_in_term connect $previous
    }
    # A hop longer than the limit gets a buffer beside the flop it leaves, so that the long scan
    # wire does not load that flop's functional output.
    set source {}
    set hop 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$source ne ""} {
            lassign [$source getLocation] from_x from_y
            lassign [$inst getLocation] to_x to_y
            if {abs($to_x - $from_x) + abs($to_y - $from_y) > $scan_hop_limit * [$block getDbUnitsPerMicron]} {
                set hop_buffer [odb::dbInst_create $block $buffer_master "scan_hop_buffer_${chain}_$hop"]
                set hop_net [odb::dbNet_create $block "scan_hop_${chain}_$hop"]
                [$hop_buffer findITerm A] connect $previous
                [$hop_buffer findITerm Y] connect $hop_net
                $hop_buffer setLocation $from_x $from_y
                $hop_buffer setPlacementStatus PLACED
                set previous $hop_net
                incr hop
            }
        }
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set source $inst
    }

    # The scan output loses its tie-off and is driven from the last flop through a buffer.
    set scan_out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set driver [$scan_out_net getFirstOutput]
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        set tie_input [input_net $tie]
        odb::dbInst_destroy $tie
        if {$tie_input ne "NULL" && [llength [$tie_input getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_input getITerms] 0] getInst]
            odb::dbNet_destroy $tie_input
        }
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts $report [format "chain %2d %-10s %4d flops  %s ... %s" $chain $domain [llength $members] \
        [[lindex $members 0] getName] [$last getName]]
    incr hop_buffers $hop
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "scan: [llength $order] chains, [llength $first_stages] synchronizer first stages kept off chain ends,\
    $hop_buffers buffers on hops over $scan_hop_limit um"
