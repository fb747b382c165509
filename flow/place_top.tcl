# CLOCK MUX
# The core clock mux roots the tree of the top's flops and SRAMs, so it is fixed in the middle of the
# packet strip, level with the core_clk pin, before global placement. Left to the placer it drifted next
# to a partition, where the whole unbuffered clock net drew its current through a few rail segments.
set block [ord::get_db_block]
set functional_net [[$block findBTerm [lindex $functional_clocks 0]] getNet]
set test_net [[$block findBTerm $test_clock] getNet]
set mux ""
foreach iterm [$functional_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { continue }
  foreach other [$test_net getITerms] {
    if {[$other getInst] eq $inst} { set mux $inst }
  }
}
if {$mux eq ""} {
  error "no cell takes both [lindex $functional_clocks 0] and $test_clock"
}

set strip_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set target_x [expr {($strip_west + [$core xMax]) / 2}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
    set mux_row $row
  }
}
set row_box [$mux_row getBBox]
set site_width [[$mux_row getSite] getWidth]
set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
set mux_width [[$mux getMaster] getWidth]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] \
      && [$box xMin] < $x + $mux_width && [$box xMax] > $x} {
    set x [expr {[$box xMax] + $site_width}]
  }
}
$mux setOrient [$mux_row getOrient]
$mux setLocation $x [$row_box yMin]
$mux setPlacementStatus FIRM
puts [format "clock mux %s fixed at %.3f %.3f" [$mux getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]]]
