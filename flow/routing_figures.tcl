# A signal net with two terminals or more and no wire is unrouted. The router leaves its violations
# as DRC markers in the database (global routing keeps its own category for overflow), and a report
# with entries but no marker is a fault of this count.
proc routing_figures {drc_report} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    set markers [[ord::get_db_block] findMarkerCategory DRC]
    if {$markers eq "NULL"} {
        error "the router left no DRC markers in the database"
    }
    set violations [$markers getMarkerCount]
    if {$violations == 0 && [file size $drc_report] > 0} {
        error "$drc_report lists violations, but no DRC marker was found"
    }
    list $unrouted $violations
}
