set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.tcl"}]
if {$stage ni {floorplan place route final}} {
  puts "FAIL stage: unknown stage $stage"
  exit 2
}

# TARGETS
# Figures of the Plover-CDR requirements, item 7, and of the Plover-CDR specification's floorplan and test sections.
set lane_final_utilization 68.0
set top_utilization_limit 62.0
set channel_limit 12.0
set chain_limit 1000
set lane_top_layer M5
set top_top_layer M7
set partition_supply_layer M6
set aspect_tolerance 0.05

set misses 0
proc result {verdict item text} {
  global misses
  if {$verdict eq "FAIL"} { incr misses }
  puts [format "%-4s %-28s %s" $verdict $item $text]
}
proc check {ok item text} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

# INPUTS
foreach lef [concat $::env(LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $settings

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc width {box} {
  return [expr {[$box xMax] - [$box xMin]}]
}
proc height {box} {
  return [expr {[$box yMax] - [$box yMin]}]
}
proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer == "NULL"} { return -1 }
  return [$layer getRoutingLevel]
}
proc port_match {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { return 1 }
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [width $core]] * [um [height $core]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} { continue }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# SETTINGS
set top_layer [expr {$level eq "plover_top" ? $top_top_layer : $lane_top_layer}]
check [expr {[layer_number $max_routing_layer] == [layer_number $top_layer]}] settings/max_routing_layer \
  "$max_routing_layer, target $top_layer"
check [expr {[layer_number $min_routing_layer] >= 1 && [layer_number $min_routing_layer] < [layer_number $top_layer]}] \
  settings/min_routing_layer $min_routing_layer
check [expr {$scan_chain_limit <= $chain_limit}] settings/scan_chain_limit "$scan_chain_limit, limit $chain_limit"
if {$level eq "plover_top"} {
  check [expr {$top_utilization * 100 <= $top_utilization_limit}] settings/top_utilization \
    "[format %.1f [expr {$top_utilization * 100}]]%, limit $top_utilization_limit%"
  check [expr {$partition_channel <= $channel_limit}] settings/partition_channel \
    "$partition_channel um, limit $channel_limit um"
} else {
  check [expr {$first_utilization * 100 <= $lane_final_utilization}] settings/first_utilization \
    "[format %.1f [expr {$first_utilization * 100}]]%, limit $lane_final_utilization%"
  # ASAP7 rows are 0.270 um high and sites 0.054 um wide.
  set aspect_ratio [expr {$outline_sites * 0.054 / ($outline_rows * 0.270)}]
  check [expr {abs($aspect_ratio - 2.0) <= 2.0 * $aspect_tolerance}] settings/aspect_ratio \
    [format "%.3f (%d rows of %d sites), target 2" $aspect_ratio $outline_rows $outline_sites]
}

# ROUTING LAYERS
set top_level [layer_number $top_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
check [expr {[llength $high_pins] == 0}] layers/pins "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

set wired 0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire == "NULL"} { continue }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$wired == 0 && $stage in {floorplan place}} {
  result SKIP layers/wires "no signal wiring before routing, so only the settings and pins are held to $top_layer"
} else {
  check [expr {$wired > 0 && [llength $high_nets] == 0}] layers/wires \
    "$wired wired nets, [llength $high_nets] above $top_layer [lrange $high_nets 0 4]"
}

# KEEP-OUTS
# No standard cell may stand on a macro or within its halo, and no cell on a hard placement blockage.
set halo_x [expr {[info exists macro_halo_x] ? $macro_halo_x : 0.0}]
set halo_y [expr {[info exists macro_halo_y] ? $macro_halo_y : 0.0}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lappend intruders "[$inst getName] on a blockage"
    }
  }
}
check [expr {[llength $intruders] == 0}] keepouts/cells "[llength $intruders] cells in keep-outs [lrange $intruders 0 2]"

set covered_rows {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$rbox xMax] > [$box xMin] && [$rbox xMin] < [$box xMax] && [$rbox yMax] > [$box yMin] && [$rbox yMin] < [$box yMax]} {
      lappend covered_rows [$row getName]
    }
  }
}
check [expr {[llength $covered_rows] == 0}] keepouts/rows "[llength $covered_rows] rows under macros"

# SCAN CHAINS
# A chain is followed from its scan input through buffers and inverters to the SI pin of each flop and
# on from the flop's output, and its flops' clock pins are traced back to the first cell that is no
# buffer, inverter or clock gate, which names the domain.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}
proc onward {net visited} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_repeater $master] && $visited < 64} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend found {*}[onward [$output getNet] [expr {$visited + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}
proc port_behind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$pin == "NULL" || [$pin getNet] == "NULL"} { return "unclocked" }
    set net [$pin getNet]
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "undriven [$net getName]" }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[is_repeater $master]} {
      set pin [$source findITerm A]
    } elseif {[string match ICG* [$master getName]]} {
      set pin [$source findITerm CLK]
    } else {
      # A clock mux names its domain by the functional clock port among its inputs, which the tree may
      # have reached through delay cells.
      foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} { continue }
        set port [port_behind [$iterm getNet]]
        if {$port in $::functional_clocks} { return $port }
      }
      return "cell [$source getName]"
    }
  }
  return "too deep"
}

set scan_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] != "NULL"} { lappend scan_flops $inst }
}
set chain_domain {}
dict for {domain bits} $scan_chains {
  foreach bit $bits { dict set chain_domain $bit $domain }
}
set stitched 0
set chained {}
foreach bit [dict keys $chain_domain] {
  set port [$block findBTerm "$scan_in_port\[$bit\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    continue
  }
  set next [onward [$port getNet] 0]
  set length 0
  set domains {}
  set fault ""
  while {1} {
    if {[llength $next] != 1} {
      set fault "[llength $next] successors after $length flops: [lrange [lmap item $next {expr {[string match *dbBTerm $item] ? [$item getName] : [[$item getInst] getName]}}] 0 3]"
      break
    }
    set item [lindex $next 0]
    if {[string match *dbBTerm $item]} {
      if {[$item getName] ne "$scan_out_port\[$bit\]"} { set fault "ends at [$item getName]" }
      break
    }
    set flop [$item getInst]
    if {[dict exists $chained [$flop getName]]} {
      set fault "loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $bit
    incr length
    dict set domains [clock_root $flop] 1
    set output [$flop findITerm QN]
    if {$output == "NULL"} { set output [$flop findITerm Q] }
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      set fault "open output at [$flop getName]"
      break
    }
    set next [onward [$output getNet] 0]
  }
  if {$length > 0} { incr stitched }
  set chain($bit) [list $length [dict keys $domains] $fault]
}
if {$stitched == 0 && $stage eq "floorplan"} {
  result SKIP chains "not stitched before the first global placement, [llength $scan_flops] scan flops"
} else {
  foreach bit [dict keys $chain_domain] {
    if {![info exists chain($bit)]} {
      result FAIL chains/$bit "no chain on $scan_in_port\[$bit\]"
      continue
    }
    lassign $chain($bit) length domains fault
    set domain [dict get $chain_domain $bit]
    check [expr {$fault eq "" && $length > 0 && $length <= $chain_limit && $domains eq [list $domain]}] chains/$bit \
      "$length flops, limit $chain_limit, clocks: [join $domains {, }], set for $domain[expr {$fault eq "" ? "" : ", $fault"}]"
  }
  set loose [expr {[llength $scan_flops] - [dict size $chained]}]
  check [expr {$loose == 0}] chains/unchained "$loose of [llength $scan_flops] scan flops on no chain"
}

# PIN SIDES
proc side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

if {$level eq "plover_lane"} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set expected [expr {[port_match [$bterm getName] $west_ports] ? "west" : "east"}]
    if {[side $bterm] ne $expected} { lappend wrong "[$bterm getName] [side $bterm]" }
  }
  check [expr {[llength $wrong] == 0}] pins/sides "[llength $wrong] pins on the wrong side [lrange $wrong 0 4]"
  set clock [$block findBTerm $centre_clock_port]
  set offset [expr {abs([um [centre_y [$clock getBBox]]] - [um [centre_y $die]])}]
  check [expr {$offset <= 0.05 * [um [height $die]]}] pins/clock_centre [format "%s %.2f um from the centre" $centre_clock_port $offset]

  # UTILIZATION AND OUTLINE
  set utilization [expr {100.0 * [cell_area $cells] / $core_area}]
  if {$stage eq "floorplan"} {
    result SKIP utilization/partition [format "%.1f%% of netlist and taps, judged from placement on" $utilization]
  } else {
    check [expr {$utilization <= $lane_final_utilization}] utilization/partition \
      [format "%.1f%%, limit %.0f%%" $utilization $lane_final_utilization]
  }
  set ratio [expr {double([width $die]) / [height $die]}]
  check [expr {abs($ratio - 2.0) <= 2.0 * $aspect_tolerance}] outline/aspect [format "%.3f, target 2, wider than tall" $ratio]
} else {
  # PARTITIONS
  set partitions {}
  foreach macro $macros {
    if {[regexp $partition_pattern [$macro getName] -> lane]} { dict set partitions $lane $macro }
  }
  check [expr {[lsort [dict keys $partitions]] eq {0 1 2 3}}] partitions/count "lanes [lsort [dict keys $partitions]]"
  set previous ""
  set west_x {}
  foreach lane [lsort [dict keys $partitions]] {
    set box [[dict get $partitions $lane] getBBox]
    set ratio [expr {double([width $box]) / [height $box]}]
    check [expr {abs($ratio - 2.0) <= 2.0 * $aspect_tolerance && [[dict get $partitions $lane] getOrient] eq "R0"}] \
      partitions/$lane/outline [format "%.1f x %.1f um, ratio %.3f, %s" [um [width $box]] [um [height $box]] $ratio [[dict get $partitions $lane] getOrient]]
    lappend west_x [um [expr {[$box xMin] - [$core xMin]}]]
    if {$previous ne ""} {
      set channel [um [expr {[$previous yMin] - [$box yMax]}]]
      check [expr {$channel > 0 && $channel <= $channel_limit}] partitions/channel_[expr {$lane - 1}]_$lane \
        [format "%.2f um, limit %.0f um, lane %d north of lane %d" $channel $channel_limit [expr {$lane - 1}] $lane]
    }
    set previous $box
  }
  check [expr {[tcl::mathfunc::max {*}$west_x] - [tcl::mathfunc::min {*}$west_x] < 0.01 && \
               [tcl::mathfunc::max {*}$west_x] <= $buffer_column + $macro_halo_x + 1.0}] partitions/west_column \
    "partitions [join [lmap x $west_x {format %.2f $x}] {, }] um from the core's west edge, column $buffer_column um"

  set master [[dict get $partitions 0] getMaster]
  set high {}
  foreach mterm [$master getMTerms] {
    set limit [expr {[$mterm getSigType] in {POWER GROUND} ? [layer_number $partition_supply_layer] : [layer_number $lane_top_layer]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} { lappend high [$mterm getName] }
      }
    }
  }
  check [expr {[llength $high] == 0}] partitions/abstract_layers \
    "[llength [lsort -unique $high]] pins above $lane_top_layer (supply $partition_supply_layer) [lrange [lsort -unique $high] 0 3]"

  # BANDS
  # Lane k's band runs from the channel centre south of its partition to the one north of it.
  foreach lane {0 1 2 3} {
    if {![dict exists $partitions $lane]} { continue }
    set box [[dict get $partitions $lane] getBBox]
    set top [expr {$lane == 0 ? [$die yMax] : ([$box yMax] + [[[dict get $partitions [expr {$lane - 1}]] getBBox] yMin]) / 2}]
    set bottom [expr {$lane == 3 ? [$die yMin] : ([$box yMin] + [[[dict get $partitions [expr {$lane + 1}]] getBBox] yMax]) / 2}]
    set band($lane) [list $bottom $top [$box xMax]]
  }

  # SRAMS
  set sram_count 0
  set lane_srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne $sram_master} { continue }
    incr sram_count
    set name [$macro getName]
    if {![regexp $sram_lane_pattern $name -> lane] || ![info exists band($lane)]} {
      result FAIL srams/lane "$name belongs to no lane"
      continue
    }
    dict lappend lane_srams $lane $macro
    set box [$macro getBBox]
    set facing_west {}
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      if {[centre_x [$iterm getBBox]] < [centre_x $box]} { lappend facing_west [[$iterm getMTerm] getName] }
    }
    check [expr {[$macro getOrient] eq "MY" && [llength $facing_west] == 0}] srams/orient/$name \
      "[$macro getOrient], [llength $facing_west] signal pins west of the centre"
    lassign $band($lane) bottom top partition_east
    set gap [um [expr {[$box xMin] - $partition_east}]]
    check [expr {[$box yMin] >= $bottom && [$box yMax] <= $top && $gap >= 0 && $gap <= 2 * $macro_halo_x + 1.0}] \
      srams/place/$name [format "lane %d band %.1f to %.1f um, SRAM %.1f to %.1f um, %.2f um east of the partition" \
        $lane [um $bottom] [um $top] [um [$box yMin]] [um [$box yMax]] $gap]
  }
  check [expr {$sram_count == 8}] srams/count "$sram_count of $sram_master"
  foreach lane {0 1 2 3} {
    set pair [expr {[dict exists $lane_srams $lane] ? [dict get $lane_srams $lane] : {}}]
    if {[llength $pair] != 2} {
      result FAIL srams/pair/$lane "[llength $pair] SRAMs"
      continue
    }
    lassign [lmap macro $pair {$macro getBBox}] first second
    set stacked [expr {[$first xMin] == [$second xMin] && ([$first yMax] <= [$second yMin] || [$second yMax] <= [$first yMin])}]
    check $stacked srams/pair/$lane "one above the other in one column"
  }

  # PINS
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set side [side $bterm]
    if {[regexp {^lane_[a-z_]+?([0-3])(\[\d+\])?$} $name -> lane]} {
      set y [centre_y [$bterm getBBox]]
      if {$side ne "west" || ![info exists band($lane)] || $y < [lindex $band($lane) 0] || $y > [lindex $band($lane) 1]} {
        lappend wrong "$name $side"
      }
    } elseif {$side ne "east"} {
      lappend wrong "$name $side"
    }
  }
  check [expr {[llength $wrong] == 0}] pins/sides "[llength $wrong] pins off their side or band [lrange $wrong 0 4]"
  # Every lane input except the clock has its port buffer in the column west of its own partition.
  set stray {}
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^lane_[a-z_]+?([0-3])(\[\d+\])?$} [$bterm getName] -> lane] || [string match lane_clk* [$bterm getName]]} { continue }
    if {[$bterm getNet] == "NULL" || ![info exists band($lane)]} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater [$inst getMaster]]} { continue }
      incr buffered
      set box [$inst getBBox]
      set partition_west [[[dict get $partitions $lane] getBBox] xMin]
      if {[$box xMax] > $partition_west || [$box yMin] < [lindex $band($lane) 0] || [$box yMax] > [lindex $band($lane) 1]} {
        lappend stray [$inst getName]
      }
    }
  }
  if {$stage eq "floorplan"} {
    result SKIP pins/lane_buffers "port buffers come with placement"
  } else {
    check [expr {$buffered > 0 && [llength $stray] == 0}] pins/lane_buffers \
      "$buffered lane input buffers, [llength $stray] outside their column band [lrange $stray 0 3]"
  }
  set clock [$block findBTerm core_clk]
  set offset [expr {abs([um [centre_y [$clock getBBox]]] - [um [centre_y $die]])}]
  check [expr {$offset <= 0.05 * [um [height $die]]}] pins/clock_centre [format "core_clk %.2f um from the east edge's centre" $offset]

  # UTILIZATION
  # The top's region is the core less the partition outlines. Standard cells, taps and SRAMs count.
  set partition_area 0.0
  set sram_area 0.0
  foreach macro $macros {
    set area [expr {[um [width [$macro getBBox]]] * [um [height [$macro getBBox]]]}]
    if {[regexp $partition_pattern [$macro getName]]} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      set sram_area [expr {$sram_area + $area}]
    }
  }
  set region [expr {$core_area - $partition_area}]
  set utilization [expr {100.0 * ([cell_area $cells] + $sram_area) / $region}]
  if {$stage eq "floorplan"} {
    result SKIP utilization/top [format "%.1f%% of %.0f um2 with the netlist's cells, judged from placement on" $utilization $region]
  } else {
    check [expr {$utilization <= $top_utilization_limit}] utilization/top \
      [format "%.1f%% of %.0f um2, limit %.0f%%" $utilization $region $top_utilization_limit]
  }
}

puts [format "CHECK_TARGETS %s: %d misses, %s at %s" [expr {$misses ? "FAIL" : "PASS"}] $misses $level $stage]
exit [expr {$misses ? 1 : 0}]
