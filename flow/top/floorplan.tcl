# milkfish_tla floorplan: logic band, partition array, descriptor macros,
# keep-out, pins, rows and taps
set read_lefs 1
source flow/common/setup.tcl

read_verilog $::env(OUT_DIR)/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# partitions and descriptor macros
set banks {}
set regfiles {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "milkfish_bank"} {
    dict set banks [$inst getName] $inst
  } elseif {[$master getName] eq $::env(MACRO_NAME)} {
    lappend regfiles $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![dict exists $banks $name]} {
    error "floorplan: partition $name is missing"
  }
}
if {[llength $regfiles] != 3} {
  error "floorplan: expected 3 $::env(MACRO_NAME) macros, found [llength $regfiles]"
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]

set site_width 0.054
set row_height 0.270
set keepout $::env(KEEPOUT)

# A partition's west edge on a multiple of 0.144 um puts its M3 (0.036 um)
# and M5 (0.048 um) pins on the top's tracks. The margin is also a whole
# number of sites, so the west partitions sit flush with the rows.
set margin_x 0.432
set margin_y [expr {2 * $row_height}]

# The partition's pins are all on M3. The east partitions are mirrored, so
# their right edge is moved to put their mirrored M3 pins on the top's M3
# tracks too. With pins on M5 as well, no edge would do: the M3 and M5
# track origins differ by 3 nm modulo their common 12 nm.
set west_x $margin_x
set east_x [expr {$west_x + $bank_width + $::env(CHANNEL)}]
set east_x [expr {0.018 + [snap_near [expr {$east_x + $bank_width - 0.018}] 0.036] - $bank_width}]
set channel_x [expr {$east_x - $west_x - $bank_width}]
set channel_y [snap_near $::env(CHANNEL) $row_height]

# Band from the synthesized cell area at the band's utilization. It holds the
# descriptor macros and the keep-out too, and must clear the keep-out.
set core_width [snap_up [expr {$east_x + $bank_width - $margin_x}] $site_width]
set regfile_area [expr {3 * $regfile_width * $regfile_height}]
set keepout_area [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]
set band_area [expr {$cell_area / $::env(BAND_UTILIZATION) + $regfile_area + $keepout_area}]
set band_height [snap_up [expr {$band_area / $core_width}] $row_height]
set band_floor [snap_up [expr {$keepout - $margin_y + 2.0}] $row_height]
if {$band_height < $band_floor} {
  puts "floorplan: band height $band_height um is raised to $band_floor um to clear the keep-out"
  set band_height $band_floor
}
# The strip along the south edge holds the memory port's register slices
# and port buffers.
set south_strip [snap_up $::env(SOUTH_STRIP) $row_height]
set core_height [expr {$south_strip + 2 * $bank_height + $channel_y + $band_height}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set band_y [expr {$margin_y + $south_strip + 2 * $bank_height + $channel_y}]
set top_y [expr {$margin_y + $core_height}]
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, band %.3f um tall (%.1f um2), channels %.3f and %.3f um" \
  $cell_area $die_width $die_height $band_height [expr {$band_height * $core_width}] $channel_x $channel_y]
puts [format "floorplan: band utilization %.3f" \
  [expr {$cell_area / ($band_height * $core_width - $regfile_area - $keepout_area)}]]

# partition array
set north_y [expr {$band_y - $bank_height}]
set south_y [expr {$margin_y + $south_strip}]
set placements [list \
  u_bank0 $west_x $north_y R0 \
  u_bank1 $east_x $north_y MY \
  u_bank2 $west_x $south_y R0 \
  u_bank3 $east_x $south_y MY]
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [dict get $banks $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Descriptor macros in a row at the band's west end, mirrored so that their
# M4 pins face east into a channel. The origin on the 0.048 um grid puts
# each pin on an M4 track. Sign-off draws 5.9 mW from each, and 4 um apart
# they read the top's worst drop, so they stand about one bump pitch apart.
set regfile_gap [expr {$::env(REGFILE_PITCH) - $regfile_width}]
set regfile_x [expr {$margin_x + 2.0}]
set regfile_y [snap_near [expr {$band_y + ($band_height - $regfile_height) / 2}] 0.048]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
  set x [snap_near $regfile_x 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s MY at %.3f %.3f" [$inst getName] $x $regfile_y]
  set regfile_x [expr {$x + $regfile_width + $regfile_gap}]
}

# Keep-out at the north-east corner: no rows, no cells, no signal wires on
# M1 to M5 and no pins
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
set keepout_box [list $keepout_x $keepout_y $die_width $die_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $keepout_y || [um [$box xMax]] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {int(floor(($keepout_x - [um [$box xMin]]) / $site_width))}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block {*}[lmap value $keepout_box {ord::microns_to_dbu $value}]
foreach level {1 2 3 4 5} {
  set layer [[ord::get_db_tech] findLayer M$level]
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {ord::microns_to_dbu $value}]
}

# The memory port's register slices sit in the south strip, within
# STRIP_HALF_WIDTH of the pins' centre, so that the port's paths end at
# registers beside the pins and the die crossing is a whole cycle between
# registers. Global placement puts them there (flow/top/global_place.tcl),
# and that part of the strip is left open to the placer for their logic.
set strip_centre [expr {$west_x + $bank_width + $channel_x / 2.0}]
set strip_west [snap_near [expr {$strip_centre - $::env(STRIP_HALF_WIDTH)}] $site_width]
set strip_east [snap_near [expr {$strip_centre + $::env(STRIP_HALF_WIDTH)}] $site_width]

# The channels, the edges beside the partitions and the south strip are for
# repeaters, port buffers and the clock only. Soft blockages keep the global
# placer out, while buffers may still land there.
set soft_boxes [list \
  [list [expr {$west_x + $bank_width}] $margin_y $east_x $band_y] \
  [list $margin_x [expr {$south_y + $bank_height}] [expr {$margin_x + $core_width}] $north_y] \
  [list [expr {$east_x + $bank_width}] $margin_y [expr {$margin_x + $core_width}] $band_y] \
  [list $margin_x $margin_y $strip_west $south_y] \
  [list $strip_east $margin_y [expr {$margin_x + $core_width}] $south_y]]
# The band's foot over the partitions' control pins and the channel between
# the north partitions is kept free as well: each north partition has about
# 90 control and fill pins on M3 within 20 um of the channel, the south
# partitions' nets come up the channel there, and in run top_route_7d
# detailed routing left 273 markers on M2 to M4 in the band's lowest 13 um
# between x 120 and 180 um, where cells at 30 to 50% density stood among them.
# Ending 20 um into u_bank1 (run top_route_8), it moved the last 85 markers
# to its east end, x 150 to 170 um, over u_bank1's fill and read pins, so
# it reaches 45 um in.
lappend soft_boxes [list [expr {$west_x + $bank_width - 15.0}] $band_y \
  [expr {$east_x + 45.0}] [expr {$band_y + 8.0}]]
foreach box $soft_boxes {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
  $blockage setSoft
}

source flow/bank/scan_swap.tcl

# pins
source flow/top/pins.tcl

# rows around the macros and taps
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 2.0
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 2.0

# Macros inside the core and apart, and nothing in the keep-out
set core [$block getCoreArea]
set macros [concat [dict values $banks] $regfiles]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [um [$box xMax]] > $keepout_x && [um [$box yMax]] > $keepout_y} {
    error "floorplan: [$inst getName] lies in the keep-out"
  }
}

write_db [stage_db floorplan]
