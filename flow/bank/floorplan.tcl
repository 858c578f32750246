# milkfish_bank floorplan: outline, SRAM row, pins, rows and taps
set read_lefs 1
source flow/common/setup.tcl

read_verilog $::env(OUT_DIR)/synth.v
link_design $::env(DESIGN)

# SRAM macros by lane and sub-bank
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 $::env(MACRO_NAME) macros, found [llength $macros]"
}

# Names carry the lane as the index after "lane" and the sub-bank as the
# last number (g_lane[1].u_lane.g_macro[0].u_sram.u_macro). Without a lane
# index the sorted order is taken as lane-major.
set position 0
set sram_slots {}
foreach entry [lsort -dictionary -index 0 $macros] {
  lassign $entry name inst
  if {[regexp -nocase {lane[^0-9]*([0-9]+)} $name -> lane]} {
    set sub [lindex [regexp -all -inline {[0-9]+} $name] end]
  } else {
    set lane [expr {$position / 2}]
    set sub [expr {$position % 2}]
  }
  dict set sram_slots $lane $sub $inst
  incr position
}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $sram_slots $lane 0] || ![dict exists $sram_slots $lane 1]} {
    error "floorplan: no macro found for both sub-banks of lane $lane"
  }
}

# outline from the synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set macro_master [[lindex $macros 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_area [expr {8 * $macro_width * $macro_height}]

set site_width 0.054
set row_height 0.270
set grid 0.048
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The row is four lane columns of two macros whose pins face a shared
# channel. Macro origins are on the 0.048 um grid.
#
# CUGR routes on cells of 0.57 um (15 M2 tracks of 38 nm on average) counted
# from the die's lower left corner, and it ignores -grid_origin. Each pin edge
# is put 0.024 to 0.072 um inside the macro from a cell boundary, so the
# column of cells that holds the pins lies in the channel and the next column
# lies wholly over the macro. A column that straddles the edge gives the
# router M5 over the macro in the pin's own cell, and the detailed router then
# comes down there and runs M4 through the obstruction to the pin.
set gcell 0.57
proc cell_depth {x gcell} {
  return [expr {$x - floor($x / $gcell + 1e-9) * $gcell}]
}
proc west_edge_fits {edge gcell} {
  set depth [cell_depth $edge $gcell]
  return [expr {$depth >= 0.024 - 1e-6 && $depth <= 0.072 + 1e-6}]
}
proc east_edge_fits {edge gcell} {
  set depth [expr {$gcell - [cell_depth $edge $gcell]}]
  return [expr {$depth >= 0.024 - 1e-6 && $depth <= 0.072 + 1e-6}]
}

# The row needs all but one site of the width on each side to keep every
# edge on the grid and the channels at 5 um, so the core reaches to one site
# from the die's west and east edges. North and south keep the usual margin.
set margin_x $site_width
set margin_y $::env(CORE_MARGIN)
set x [snap_up $margin_x $grid]
set sram_x {}
for {set lane 0} {$lane < 4} {incr lane} {
  while {![west_edge_fits [expr {$x + $macro_width}] $gcell]} {
    set x [expr {$x + $grid}]
  }
  set right [snap_up [expr {$x + $macro_width + $::env(MACRO_CHANNEL)}] $grid]
  while {![east_edge_fits $right $gcell]} {
    set right [expr {$right + $grid}]
  }
  dict set sram_x $lane [list $x $right]
  set x [snap_up [expr {$right + $macro_width}] $grid]
}
set core_width [snap_up [expr {$x - $margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]

# The aspect limit holds for the die, which is the partition's outline
set core_height [snap_up [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION) / $core_width}] $row_height]
set min_height [snap_up [expr {$die_width / $::env(ASPECT_MAX) - 2 * $margin_y}] $row_height]
if {$core_height < $min_height} {
  puts "floorplan: core height $core_height um is raised to $min_height um for the aspect limit"
  set core_height $min_height
}
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $cell_area $core_width $core_height [ord::dbu_to_microns [[$block getDieArea] dx]] \
  [ord::dbu_to_microns [[$block getDieArea] dy]] [expr {double([[$block getDieArea] dx]) / [[$block getDieArea] dy]}]]
puts [format "floorplan: utilization %.3f of the core (cells and macros), %.3f of the core beside the macros" \
  [expr {($cell_area + $macro_area) / $core_area}] [expr {$cell_area / ($core_area - $macro_area)}]]

# SRAM row. Its pins lie on M4 at 0.060 um above the macro origin, so an
# origin on the 0.048 um grid puts each pin on an M4 track.
set row_y [snap_up [expr {$core_y + $::env(MACRO_LIFT)}] $grid]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [dict get $sram_x $lane] left right
  set left_inst [dict get $sram_slots $lane 0]
  set right_inst [dict get $sram_slots $lane 1]
  place_macro -macro_name [$left_inst getName] -location [list $left $row_y] -orientation MY
  place_macro -macro_name [$right_inst getName] -location [list $right $row_y] -orientation R0
  puts [format "floorplan: lane %d, sub-bank 0 %s MY at x %.3f, sub-bank 1 %s R0 at x %.3f, channel %.3f um" \
    $lane [$left_inst getName] $left [$right_inst getName] $right [expr {$right - $left - $macro_width}]]
}
foreach entry $macros {
  [lindex $entry 1] setPlacementStatus FIRM
}

source flow/bank/scan_swap.tcl

# pins on the north edge
source flow/bank/pins.tcl

# rows around the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Only wires below the top of the SRAM row. The channels carry 278 nets each
# and have about 240 vertical tracks on M3 and M5, so the read data leaves
# through the south end, runs under the macros on M2 and M4 and climbs over
# them on M5. Cells in the channels or in the band below the row would take
# the M2 tracks and pin access that this needs, so those rows are removed.
set row_top [expr {[[[lindex $macros 0 1] getBBox] yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $row_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed row segments removed below [ord::dbu_to_microns $row_top] um"

# Every SRAM net turns at its channel's north end towards its logic, and the
# placer packs those registers right there. The rows are cut over each mouth,
# so the turns get M2 and M4 free of cell pins.
set mouth_top [expr {$row_top + [ord::microns_to_dbu $::env(MOUTH_DEPTH)]}]
set mouth_side [ord::microns_to_dbu $::env(MOUTH_SIDE)]
set mouths {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend mouths [list [expr {[[[dict get $sram_slots $lane 0] getBBox] xMax] - $mouth_side}] \
    [expr {[[[dict get $sram_slots $lane 1] getBBox] xMin] + $mouth_side}]]
}
set site_dbu [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $mouth_top} {
    continue
  }
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach mouth $mouths {
    lassign $mouth west east
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$east <= $left || $west >= $right} {
        lappend kept $piece
        continue
      }
      if {$west > $left} {
        lappend kept [list $left [expr {$left + ($west - $left) / $site_dbu * $site_dbu}]]
      }
      if {$east < $right} {
        lappend kept [list [expr {$right - ($right - $east) / $site_dbu * $site_dbu}] $right]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece left right
    set sites [expr {($right - $left) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $left $y $orient HORIZONTAL $sites $site_dbu
      incr part
    }
  }
}

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Macros must sit on the grid inside the core and overlap nothing. Cells are
# not placed yet, so check_placement follows global placement.
set boxes {}
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan: [lindex $entry 0] overlaps another macro"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: [lindex $entry 0] lies outside the core"
  }
  if {[$box xMin] % 48 || [$box yMin] % 48} {
    error "floorplan: [lindex $entry 0] is off the 0.048 um grid"
  }
  lappend boxes $box
}

write_db [stage_db floorplan]
