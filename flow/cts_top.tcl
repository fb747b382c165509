proc branch_pins {mux port} {
    set pins {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[port_behind [$iterm getNet]] eq $port} {
            lappend pins [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# The cell that drives an input pin, given as INSTANCE/PIN.
proc input_driver {pin} {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 $slash-1]]
    [[[$inst findITerm [string range $pin $slash+1 end]] getNet] getFirstOutput] getInst
}

# Delay cells go in right before the load pin until the mean arrival there reaches the target.
# The first batch is sized from the shortfall, then one cell at a time.
proc delay_to_target {load clock target measured name location} {
    set mean [mean_insertion $measured $clock]
    set cells 0
    while {$target - $mean > $::cts_delay_step / 2 && $cells < $::cts_delay_limit} {
        set batch [expr {max(1, int(($target - $mean) / $::cts_delay_step) - 1)}]
        for {set i 0} {$i < $batch} {incr i} {
            insert_buffer -buffer_cell $::cts_delay_cell -load_pins [get_pins $load] \
                -buffer_name ${name}_delay -net_name ${name}_delay -location $location
            incr cells
        }
        estimate_parasitics -placement
        set mean [mean_insertion $measured $clock]
    }
    list $mean $cells
}

# Whether a gated net reaches an SRAM clock pin through the buffers of its tree.
proc reaches_sram {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $::sram_master} {
            return 1
        }
        if {[is_buffer $load] && [reaches_sram [[$load findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set report [open $results/reports/4_cts_branches.rpt w]

# The SRAM gates get the treatment below. The register gates keep the balanced trees that the
# builder gave them.
set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![reaches_sram [[$inst findITerm GCLK] getNet]]} {
        continue
    }
    set inst
}]

# SRAM CLOCK PINS
# The tree builder gives the two clock pins of each SRAM a small tree of their own behind its
# clock gate, which clocks the SRAM about 95 ps after the flops around it. Those buffers are
# removed and the pins hang on the gate, a sink of the register tree, through one strong buffer
# beside them: the gate alone drives their 51 fF with a slew over 500 ps.
set sram_tree {}
foreach inst $gates {
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $load]} {
                lappend sram_tree [$load getName]
                foreach pin [$load getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
}
if {[llength $sram_tree]} {
    remove_buffers {*}$sram_tree
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pins [lmap name $sram_clock_pins {get_pins [$inst getName]/$name}]
    set box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
    insert_buffer -buffer_cell $cts_branch_buffer -load_pins $pins \
        -buffer_name sram_clock -net_name sram_clock \
        -location [list [expr {[microns [$box xMax]] + $macro_halo_x + 1.0}] [microns [$box yMin]]]
}
puts $report [format "SRAM clock pins: %d tree buffers behind the clock gates replaced by one buffer a SRAM" \
    [llength $sram_tree]]

# PARTITION TRUNKS
# Every partition clock pin is fed from a column just east of the SRAMs. core_clk gets a branch
# buffer per pin, level with it, which later takes the pin's delay cells. test_clk has no delay to
# add and the least room, so one buffer serves a pair of partitions from between their pins. The
# branches of each pair of partitions hang on a tap between them, and the taps on a trunk buffer in
# the same column, midway between the taps. A single trunk net to all four branches ran 215 um, and
# the repair after global routing buffered it, which put lanes 0 and 3 about 35 ps behind lanes 1
# and 2. A trunk level with its port put test_clk's 41 um nearer lanes 2 and 3, whose pins then read
# 12 ps before those of lanes 0 and 1 (official run 12).
set strip_west 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}]
    }
}
set branch_x [expr {[microns $strip_west] + $macro_halo_x + 1.0}]
set partitions [lsort [lmap inst [$block getInsts] {
    if {![regexp $partition_pattern [$inst getName]]} { continue }
    $inst getName
}]]
proc pin_y {partition clock} {
    set box [[[ord::get_db_block] findInst $partition] findITerm $clock]
    set box [$box getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pairs [list [lrange $partitions 0 1] [lrange $partitions 2 3]]
set groups [dict create core_clk [lmap partition $partitions {list $partition}] test_clk $pairs]
set branches {}
set trunks {}
foreach clock $partition_clock_pins {
    foreach group [dict get $groups $clock] {
        set y 0.0
        foreach partition $group {
            set y [expr {$y + [pin_y $partition $clock] / [llength $group]}]
        }
        set location [list $branch_x $y]
        set name ${clock}_[join $group _]
        set loads [lmap partition $group {get_pins $partition/$clock}]
        insert_buffer -buffer_cell $cts_branch_buffer -load_pins $loads \
            -buffer_name ${name}_branch -net_name ${name}_branch -location $location
        set branch [[[[$block findInst [lindex $group 0]] findITerm $clock] getNet] getFirstOutput]
        dict set branches $clock [lindex $group 0] [list [[$branch getInst] getName]/A $location]
    }
    set inputs {}
    set trunk_y 0.0
    foreach pair $pairs {
        set pair_inputs {}
        set y 0.0
        foreach partition $pair {
            if {[dict exists $branches $clock $partition]} {
                lappend pair_inputs [get_pins [lindex [dict get $branches $clock $partition] 0]]
            }
            set y [expr {$y + [pin_y $partition $clock] / [llength $pair]}]
        }
        set trunk_y [expr {$trunk_y + $y / [llength $pairs]}]
        if {[llength $pair_inputs] > 1} {
            set name ${clock}_[join $pair _]
            insert_buffer -buffer_cell $cts_branch_buffer -load_pins $pair_inputs \
                -buffer_name ${name}_tap -net_name ${name}_tap -location [list $branch_x $y]
            set tap [input_driver [lindex [dict get $branches $clock [lindex $pair 0]] 0]]
            set pair_inputs [get_pins [$tap getName]/A]
        }
        lappend inputs {*}$pair_inputs
    }
    insert_buffer -buffer_cell $cts_trunk_buffer -load_pins $inputs \
        -buffer_name ${clock}_trunk -net_name ${clock}_trunk -location [list [expr {$branch_x + 2.0}] $trunk_y]
    dict set trunks $clock [input_driver [get_full_name [lindex $inputs 0]]]
}
estimate_parasitics -placement

# MUX BRANCHES
# The top's flops and SRAMs sit behind the core clock mux, so its two inputs carry the delay
# that brings each clock to its target at the top's own sinks. A sample of every eighth sink is
# measured in the loop.
set mux [dict get $muxes core_clk]
set top_pins [dict get $sinks core_clk]
set sample [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $top_pins {set pin}]
lassign [$mux getLocation] mux_x mux_y
set mux_location [list [microns $mux_x] [microns $mux_y]]

# SHARED CORE DELAY
# Where the top's sinks and the partitions' core pins both fall short of their targets, the common
# part goes on the port net ahead of both the mux and the partition trunk, so that its late and
# early difference is shared by every core_clk sink. Each side keeps two cells or more of its own
# for the balancing below.
set partition_core_insertion [dict get [read [open $results/views/plover_lane_core_insertion.txt]] core_clk]
foreach {clock domain target} $insertion_targets {
    if {$clock eq "core_clk"} {
        set core_target $target
    }
}
set pin_target [expr {$core_target - $partition_core_insertion - $partition_pin_allowance}]
set top_shortfall [expr {$core_target - [mean_insertion $sample core_clk]}]
set pin_shortfall [tcl::mathfunc::min {*}[lmap partition $partitions {
    expr {$pin_target - [mean_insertion [list [get_pins $partition/core_clk]] core_clk]}
}]]
set shared [expr {max(0, int(min($top_shortfall, $pin_shortfall) / $cts_delay_step) - 2)}]
set shared_loads [list [lindex [branch_pins $mux core_clk] 0] [get_pins [[dict get $trunks core_clk] getName]/A]]
for {set i 0} {$i < $shared} {incr i} {
    insert_buffer -buffer_cell $cts_delay_cell -load_pins $shared_loads \
        -buffer_name core_clk_shared_delay -net_name core_clk_shared_delay -location $mux_location
    set shared_loads [get_pins [[input_driver [get_full_name [lindex $shared_loads 0]]] getName]/A]
}
puts $report [format "core_clk  shared         %2d delay cells ahead of the mux and the partition trunk" $shared]

# MUX BRANCH DELAYS
foreach {clock domain target} $insertion_targets {
    set before [mean_insertion $sample $clock]
    lassign [delay_to_target [lindex [branch_pins $mux $clock] 0] $clock $target $sample \
        ${clock}_${domain} $mux_location] after cells
    puts $report [format "%-9s top sinks      target %4d ps  before %6.1f ps  after %6.1f ps  %2d delay cells" \
        $clock $target $before $after $cells]
}
set top_core_mean [mean_insertion $top_pins core_clk]
puts $report [format "core_clk  top sinks      mean of all %d sinks %6.1f ps" [llength $top_pins] $top_core_mean]

# SRAM CLOCK GATES
# Behind its gate and buffer an SRAM is clocked about 160 ps after the leaf that feeds the gate,
# which put the SRAMs near 770 ps, over the 640 ps cap. The eight SRAM gates are therefore taken off
# the leaves and fed from the mux output through a trunk of their own, each with delay cells until
# its SRAM's clock pins sit at the top's own mean plus an allowance. The flops read later once the
# tree stage has repaired timing and these branches do not, so without it the routed SRAMs sat 13 ps
# before the flops.
set mux_net [[lindex [lmap iterm [$mux getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set iterm
}] 0] getNet]
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $mux_net
}
insert_buffer -buffer_cell $cts_trunk_buffer -load_pins [lmap gate $gates {get_pins [$gate getName]/CLK}] \
    -buffer_name sram_gate_trunk -net_name sram_gate_trunk -location $mux_location
foreach gate $gates {
    lassign [$gate getLocation] x y
    set location [list [microns $x] [microns $y]]
    set name [string map {. _} [$gate getName]]
    insert_buffer -buffer_cell $cts_branch_buffer -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name ${name}_branch -net_name ${name}_branch -location $location
}
estimate_parasitics -placement
foreach gate $gates {
    lassign [$gate getLocation] x y
    set location [list [microns $x] [microns $y]]
    set branch [[[$gate findITerm CLK] getNet] getFirstOutput]
    set sram_pins {}
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal]} {
                    foreach load [[$pin getNet] getITerms] {
                        if {[[[$load getInst] getMaster] getName] eq $sram_master} {
                            lappend sram_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                        }
                    }
                }
            }
        }
    }
    set before [mean_insertion $sram_pins core_clk]
    set sram_target [expr {$top_core_mean + $sram_clock_allowance}]
    lassign [delay_to_target [[$branch getInst] getName]/A core_clk $sram_target $sram_pins \
        [string map {. _} [$gate getName]] $location] after cells
    puts $report [format "core_clk  %-34s SRAM pins target %6.1f ps  before %6.1f ps  after %6.1f ps  %2d delay cells" \
        [$gate getName] $sram_target $before $after $cells]
}

# The partition's core sinks lie behind its core_clk pin by the insertion its views were written
# with, so each pin is brought to the top's own mean less that insertion. The allowance covers the
# extracted trunk and partition, which the first routed top read later than this estimate.
set pin_target [expr {$top_core_mean - $partition_core_insertion - $partition_pin_allowance}]
foreach partition $partitions {
    lassign [dict get $branches core_clk $partition] load location
    set pin [get_pins $partition/core_clk]
    set before [mean_insertion [list $pin] core_clk]
    lassign [delay_to_target $load core_clk $pin_target [list $pin] core_clk_$partition $location] after cells
    puts $report [format "core_clk  %-12s pin target %6.1f ps  before %6.1f ps  after %6.1f ps  %2d delay cells" \
        $partition $pin_target $before $after $cells]
}
foreach partition $partitions {
    set arrival [mean_insertion [list [get_pins $partition/test_clk]] test_clk]
    puts $report [format "test_clk  %-12s pin %6.1f ps  limit %4d ps" $partition $arrival $partition_test_clock_limit]
}
# CLOCK NETS
# Every net from the clock ports through the trunks, delay cells, muxes and gates is marked as a
# clock net, so that the electrical repair after global routing leaves the balanced branches alone.
set nets [lmap port [list {*}$functional_clocks $test_clock] {[$block findBTerm $port] getNet}]
set marked {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $marked [$net getName]]} {
        continue
    }
    dict set marked [$net getName] 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst] || $inst eq $mux || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
}
puts $report [format "clock nets marked: %d" [dict size $marked]]
close $report
puts [read [open $results/reports/4_cts_branches.rpt]]

# The budgets are read again, so that they count from the mean arrivals with the branch delays.
read_constraints $::env(SDC)
estimate_parasitics -placement
