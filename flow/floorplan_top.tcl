set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] != "NULL"} { break }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# MACROS BY QUERY
set partitions [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $partition_pattern $name -> lane]} {
    dict set partitions $lane $inst
  } elseif {[[$inst getMaster] getName] eq $sram_master} {
    if {![regexp $sram_lane_pattern $name -> lane]} {
      error "SRAM $name belongs to no lane FIFO"
    }
    dict lappend srams $lane $inst
  }
}
if {[dict size $partitions] != 4} {
  error "expected four partitions, found [dict keys $partitions]"
}
foreach lane {0 1 2 3} {
  if {![dict exists $srams $lane] || [llength [dict get $srams $lane]] != 2} {
    error "lane $lane needs exactly two SRAMs"
  }
  dict set srams $lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $srams $lane]]
}

set lane_master [[dict get $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$lane_master getWidth]]
set partition_height [ord::dbu_to_microns [$lane_master getHeight]]
set sram_width [ord::dbu_to_microns [[$db findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[$db findMaster $sram_master] getHeight]]
set sram_pitch [expr {ceil($sram_height / $row_height - 1e-6) * $row_height}]

# DIE FROM AREA
# The top's region, the core less the partition outlines, must end at the target utilization with every
# top cell (scan twins, growth to routing) and the SRAMs. The partitions and the columns west of the
# packet strip fix the rest of the width, so the strip takes what the area asks for.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isSequential] && [string match DFF* [$master getName]]} {
    set area [expr {max($area, $scan_area)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
set sram_area [expr {8 * $sram_width * $sram_height}]
set region_area [expr {($cell_area * $area_growth + $sram_area) / $top_utilization}]

# One spare row lets place_macro move each macro up onto its pin tracks and stay inside the core.
set core_height [expr {4 * $partition_height + 3 * $partition_channel + $row_height}]
set partition_x [expr {$core_margin + $buffer_column + $macro_halo_x}]
set sram_x [expr {$partition_x + $partition_width + 2 * $macro_halo_x}]
set area_width [expr {($region_area + 4 * $partition_width * $partition_height) / $core_height}]
set least_width [expr {$sram_x + $sram_width + $macro_halo_x + $east_strip_min - $core_margin}]
if {$die_width eq ""} {
  set core_width [expr {ceil(max($area_width, $least_width) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
} else {
  set core_width [expr {$die_width - 2 * $core_margin}]
}
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "FLOORPLAN cells %.1f um2 with scan, SRAMs %.1f um2, top region %.1f um2" $cell_area $sram_area $region_area]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS AND SRAMS
# Lane 0 is at the north. Each lane's SRAM pair stands on its partition's south edge, so the rows above
# the pair reach the partition's east pins.
foreach lane {0 1 2 3} {
  set y [expr {$core_margin + (3 - $lane) * ($partition_height + $partition_channel)}]
  place_macro -macro_name [[dict get $partitions $lane] getName] -location [list $partition_x $y] -orientation R0
  foreach sram [dict get $srams $lane] offset {0 1} {
    place_macro -macro_name [$sram getName] -location [list $sram_x [expr {$y + $offset * $sram_pitch}]] -orientation MY
  }
}
foreach inst [concat [dict values $partitions] {*}[dict values $srams]] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# The buffer column keeps rows only level with each partition's west pins, so the placer cannot spill
# top logic into it. These rows are shorter than the tap step and would be dropped as empty: each gets
# its own tap at the west end first.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set pin_spans {}
foreach lane {0 1 2 3} {
  set partition [dict get $partitions $lane]
  set west_edge [[$partition getBBox] xMin]
  set low ""
  set high ""
  foreach iterm [$partition getITerms] {
    set box [$iterm getBBox]
    if {[$iterm getSigType] in {POWER GROUND} || [$box xMin] > $west_edge + [$block micronsToDbu 1.0]} { continue }
    if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
  }
  lappend pin_spans [list [expr {$low - [$block micronsToDbu $column_margin]}] [expr {$high + [$block micronsToDbu $column_margin]}]]
}
set column_end [$block micronsToDbu [expr {$partition_x - $macro_halo_x}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $column_end} { continue }
  set kept 0
  foreach span $pin_spans {
    if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} { set kept 1 }
  }
  if {!$kept} { odb::dbRow_destroy $row }
}
set tap [$db findMaster $tap_cell]
set short_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] >= $short_row} { continue }
  set inst [odb::dbInst_create $block $tap "TAP_COLUMN_[incr short_taps]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
}
puts "FLOORPLAN $short_taps taps in short rows"
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
# A port that feeds or is fed by one partition pin alone, directly or through a buffer, faces that
# partition: at the pin's height on the west edge for a west pin, else on the east edge within the
# partition's band. The lane inputs thus keep lane order, and each lane's scan ports stay in its band.
proc partition_pin {net depth} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return $iterm }
  if {$depth == 0 || ![$iterm isInputSignal] || [llength [$inst getITerms]] > 4} { return "" }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      return [partition_pin [$output getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

set west_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} { continue }
  set iterm [expr {[$bterm getNet] == "NULL" ? "" : [partition_pin [$bterm getNet] 2]}]
  if {$iterm eq ""} { continue }
  set partition_box [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  if {[$box xMin] <= [$partition_box xMin] + [$block micronsToDbu 1.0]} {
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    incr west_count
  }
}
puts "FLOORPLAN $west_count lane pins on the west edge"

# The clock enters at the centre of the east edge. The stream, trigger, configuration and test ports
# around it keep the places that the pin placer gave them in release 1.0 (flow/plover_top_pins.tcl),
# whatever the netlist now holds. Placed again for the gated netlist, 246 of them moved, test_clk
# 62 um south of the clock trunk, which put the partitions' test_clk pins 45 ps later.
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
source flow/plover_top_pins.tcl
