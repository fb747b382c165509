set db [ord::get_db]
set block [ord::get_db_block]

# RESET SYNCHRONIZERS
# Their stages stay plain flops: a stage is a flop whose data pin is reached from a reset port,
# or from an earlier stage, through buffers and inverters alone.
proc buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[buffer_loads [$out getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set reset_stages {}
set frontier {}
foreach port $reset_ports {
    lappend frontier [[$block findBTerm $port] getNet]
}
for {set stage 0} {$stage < $reset_sync_stages} {incr stage} {
    set next {}
    foreach net $frontier {
        foreach iterm [buffer_loads $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [regexp {^DFF} [[$inst getMaster] getName]] \
                    && $inst ni $reset_stages} {
                lappend reset_stages $inst
                lappend next [[$inst findITerm QN] getNet]
            }
        }
    }
    set frontier $next
}

# SWAP
# Each scan flop shifts from its own output until the chains are stitched after placement.
set scan_enable_term [$block findBTerm $scan_enable_port]
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $scan_enable_term connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || $inst in $reset_stages} {
        continue
    }
    # The twin has more pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $reset_stages] reset synchronizer stages kept plain:"
foreach inst $reset_stages {
    puts "  [$inst getName] [[$inst getMaster] getName]"
}
