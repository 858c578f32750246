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

# Macro origins are on the 0.048 um grid.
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

# Two groups of two lanes, one at each south corner, with the lane logic
# between them. Every macro's pins face east in the west group and west in
# the east group. The inner column's pins face the logic, and the outer
# column's pins a channel whose nets leave at its ends and run below, between
# and above the inner macros. In each group the lane whose pins lie nearer
# the middle sits below, the outer lane (0 or 3) above. Sub-bank 1 of a lane
# is the inner macro.
set lane_places {0 {west upper} 1 {west lower} 2 {east lower} 3 {east upper}}

proc fit_west {x gcell grid macro_width} {
  while {![west_edge_fits [expr {$x + $macro_width}] $gcell]} {
    set x [expr {$x + $grid}]
  }
  return $x
}
proc fit_east {x gcell grid} {
  while {![east_edge_fits $x $gcell]} {
    set x [expr {$x - $grid}]
  }
  return $x
}

# Core height: both pairs of a group, the gap between them and the strip
# above for the outer lanes' logic. The width then gives the utilization.
set margin_x $site_width
set margin_y $::env(CORE_MARGIN)
set group_height [expr {$::env(MACRO_LIFT) + 2 * $macro_height + $::env(MACRO_GAP) + $::env(NORTH_STRIP)}]
set core_height [snap_up $group_height $row_height]
set core_width [expr {floor(($cell_area + $macro_area) / $::env(CORE_UTILIZATION) / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > $::env(ASPECT_MAX)} {
  error "floorplan: aspect $aspect over $::env(ASPECT_MAX)"
}

# Columns: west outer and inner from the core's west edge, east inner and
# outer ending at its east edge, each outer channel at least MACRO_CHANNEL
set core_east [expr {$margin_x + $core_width}]
set west_outer [fit_west [snap_up $margin_x $grid] $gcell $grid $macro_width]
set west_inner [fit_west [snap_up [expr {$west_outer + $macro_width + $::env(MACRO_CHANNEL)}] $grid] $gcell $grid $macro_width]
set east_outer [fit_east [expr {floor(($core_east - $macro_width) / $grid) * $grid}] $gcell $grid]
set east_inner [fit_east [expr {floor(($east_outer - $::env(MACRO_CHANNEL) - $macro_width) / $grid) * $grid}] $gcell $grid]
set columns [dict create west [list $west_outer $west_inner MY] east [list $east_outer $east_inner R0]]
if {$west_inner + $macro_width + 20.0 > $east_inner} {
  error "floorplan: core width $core_width um leaves no room between the groups"
}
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

# Pins lie on M4 at 0.060 um above the macro origin, so an origin on the
# 0.048 um grid puts each pin on an M4 track.
set lower_y [snap_up [expr {$core_y + $::env(MACRO_LIFT)}] $grid]
set upper_y [snap_up [expr {$lower_y + $macro_height + $::env(MACRO_GAP)}] $grid]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [dict get $lane_places $lane] side level
  lassign [dict get $columns $side] outer inner orientation
  set row_y [expr {$level eq "lower" ? $lower_y : $upper_y}]
  set outer_inst [dict get $sram_slots $lane 0]
  set inner_inst [dict get $sram_slots $lane 1]
  place_macro -macro_name [$outer_inst getName] -location [list $outer $row_y] -orientation $orientation
  place_macro -macro_name [$inner_inst getName] -location [list $inner $row_y] -orientation $orientation
  puts [format "floorplan: lane %d %s %s at y %.3f, sub-bank 0 %s at x %.3f, sub-bank 1 at x %.3f" \
    $lane $side $level $row_y $orientation $outer $inner]
}
foreach entry $macros {
  [lindex $entry 1] setPlacementStatus FIRM
}

source flow/bank/scan_swap.tcl

# pins on the north edge
source flow/bank/pins.tcl

# rows around the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows are cleared over each group, where the outer channels' nets run
# below, between and above the inner macros, at the mouth of each outer
# channel, where the placer would pack registers right where the nets turn,
# and along the inner pin edges, so that the pins are reached on M4 free of
# cell pins.
set site_dbu [ord::microns_to_dbu $site_width]
proc clear_rows {block site_dbu x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set pieces {}
    if {$x0 > [$box xMin]} {
      lappend pieces [list [$box xMin] [expr {[$box xMin] + ($x0 - [$box xMin]) / $site_dbu * $site_dbu}]]
    }
    if {$x1 < [$box xMax]} {
      lappend pieces [list [expr {[$box xMax] - ([$box xMax] - $x1) / $site_dbu * $site_dbu}] [$box xMax]]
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
}

set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set mouth_depth [ord::microns_to_dbu $::env(MOUTH_DEPTH)]
set mouth_side [ord::microns_to_dbu $::env(MOUTH_SIDE)]
foreach side {west east} {
  set boxes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    if {[lindex [dict get $lane_places $lane] 0] eq $side} {
      lappend boxes [[dict get $sram_slots $lane 0] getBBox] [[dict get $sram_slots $lane 1] getBBox]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  clear_rows $block $site_dbu [expr {$x0 - $halo}] [$core yMin] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  # the outer channel's north mouth
  set outer [expr {$side eq "west" ? $x0 : $x1}]
  set channel_x0 [expr {$side eq "west" ? $x0 + [ord::microns_to_dbu $macro_width] : $x1 - [ord::microns_to_dbu $macro_width] - [ord::microns_to_dbu $::env(MACRO_CHANNEL)]}]
  set channel_x1 [expr {$channel_x0 + [ord::microns_to_dbu $::env(MACRO_CHANNEL)]}]
  clear_rows $block $site_dbu [expr {$channel_x0 - $mouth_side}] $y1 [expr {$channel_x1 + $mouth_side}] [expr {$y1 + $halo + $mouth_depth}]
  # a strip along the inner pin edge for pin access on M4
  set edge [expr {$side eq "west" ? $x1 : $x0}]
  set strip [ord::microns_to_dbu $::env(PIN_EDGE_STRIP)]
  clear_rows $block $site_dbu [expr {$edge - $strip}] [$core yMin] [expr {$edge + $strip}] [expr {$y1 + $halo}]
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
