# BRANCH DELAYS
# Every functional tree is to sit just under the neighbours' 640 ps, and test_clk as late in
# each domain, so each mux input gets delay cells right before the mux until the mean insertion
# of its domain under that clock reaches the target. A branch that is already late gets none.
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

# A sample of every eighth sink keeps the loop quick; the stage report reads them all.
set samples {}
dict for {domain pins} $sinks {
    dict set samples $domain [lmap {pin skip1 skip2 skip3 skip4 skip5 skip6 skip7} $pins {set pin}]
}

set report [open $results/reports/4_cts_branches.rpt w]
foreach {clock domain target} $insertion_targets {
    set mux [dict get $muxes $domain]
    set pins [dict get $samples $domain]
    set before [mean_insertion $pins $clock]
    set mean $before
    set cells 0
    lassign [$mux getLocation] x y
    while {$target - $mean > $cts_delay_step / 2 && $cells < $cts_delay_limit} {
        insert_buffer -buffer_cell $cts_delay_cell -load_pins [branch_pins $mux $clock] \
            -buffer_name ${clock}_${domain}_delay -net_name ${clock}_${domain}_delay \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        estimate_parasitics -placement
        set mean [mean_insertion $pins $clock]
        incr cells
    }
    puts $report [format "%-9s on %-9s target %4d ps  before %6.1f ps  after %6.1f ps  %2d delay cells" \
        $clock $domain $target $before $mean $cells]
}
close $report
puts [read [open $results/reports/4_cts_branches.rpt]]
