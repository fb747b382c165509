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

# BUFFER COLUMN
# The column's rows are there for the lane input buffers, which the port buffering puts in after
# global placement. A soft blockage keeps the global placer's top logic out of them. Without it the
# column held about 370 top cells, among them 155 flops of the FIFOs and the trigger assemblers, 140 um
# west of their banks, and the gated tree of one assembler spanned both places (138 ps of skew).
set partition_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[regexp $partition_pattern [$inst getName]] ? [[$inst getBBox] xMin] : [continue]}
}]]
set column_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $partition_west} { continue }
  [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]] setSoft
  incr column_rows
}
puts "buffer column: $column_rows rows under a soft blockage"

# CROSSING REGISTERS
# The register behind every top-to-partition crossing pin (the Gray count, the settings request and
# the settings hold register) is fixed in the first rows east of the SRAM column, level with its pin,
# in pin order. Left to the placer the Gray registers sat beside the counter and the settings hold
# registers in the west buffer column, and the long, unequal routes spread the Gray bits by about
# 300 ps and took the settings 560 ps of the crossing's 350 ps share in the top.
set crossing_pins {^(tb_gray\[[0-9]+\]|set_req|set_data\[[0-9]+\])$}
set row_reach [expr {$strip_west + [ord::microns_to_dbu $macro_halo_x]}]
set strip_rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $row_reach || [$box xMin] > $row_reach + [ord::microns_to_dbu $macro_halo_x]} { continue }
  list $row [$box yMin]
}]]
set row_height [[[lindex $strip_rows 0 0] getBBox] dy]
set nearby [lmap inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMax] < $strip_west || [$box xMin] > $strip_west + [ord::microns_to_dbu 30]} { continue }
  set inst
}]

proc free_x {row_box x width site_width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst $::nearby {
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# The register that drives a net through buffers and inverters alone.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [input_net $inst]
  }
  return NULL
}

foreach partition [$block getInsts] {
  if {![regexp $partition_pattern [$partition getName] -> lane]} { continue }
  set pins [lmap pin [$partition getITerms] {
    if {![regexp $crossing_pins [[$pin getMTerm] getName]]} { continue }
    list $pin [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  }]
  set placed 0
  foreach entry [lsort -integer -index 1 $pins] {
    lassign $entry pin pin_y
    set flop [driving_register [$pin getNet]]
    if {$flop eq "NULL"} {
      error "no register drives [$partition getName]/[[$pin getMTerm] getName]"
    }
    set best ""
    foreach row_entry $strip_rows {
      lassign $row_entry row row_y
      if {$best eq "" || abs($row_y + $row_height / 2 - $pin_y) < abs([lindex $best 1] + $row_height / 2 - $pin_y)} {
        set best $row_entry
      }
    }
    set row [lindex $best 0]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set start [expr {[$row_box xMin] + (max(0, $row_reach - [$row_box xMin]) + $site_width - 1) / $site_width * $site_width}]
    set x [free_x $row_box $start [[$flop getMaster] getWidth] $site_width]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    lappend nearby $flop
    incr placed
  }
  puts [format "lane %d crossing registers: %d flops fixed beside their pins" $lane $placed]
}
