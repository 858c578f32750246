# milkfish_bank power grid: M1 and M2 rails, M5 straps, SRAM pins on M4
source flow/common/setup.tcl
read_db [stage_db floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps run over the whole block, SRAMs included, and are the
# partition's supply pins. Nothing of the grid goes above M5. Every SRAM net
# climbs or leaves its channel on M3 or M5, so no strap may fall in a channel.
# The two groups' channels are a whole number of pitches apart, with one pair
# ending 0.09 um west of each channel and the next one east of it. The offset
# counts to the first strap's centre.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend columns [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set width [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$width < 2 * $::env(MACRO_CHANNEL)} {
    lappend channels [list [lindex $left 1] $width]
  }
}
if {[llength $channels] != 2} {
  error "power: expected two channels between macro columns, found $channels"
}
set pin_edges [lmap channel $channels {lindex $channel 0}]
set channel [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 1}]]
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set span [expr {[lindex $pin_edges end] - [lindex $pin_edges 0]}]
set steps [expr {int(floor($span / ($channel + 0.09 + $pair_width + 0.1)))}]
set strap_pitch [expr {round(1000 * $span / $steps) / 1000.0}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_pair [expr {[lindex $pin_edges 0] - 0.09 - 1.5 * $strap_width - $strap_spacing - $core_x}]
set strap_offset [expr {round(1000 * ($first_pair - floor($first_pair / $strap_pitch) * $strap_pitch)) / 1000.0}]
puts "power: M5 straps at a pitch of $strap_pitch um from $strap_offset um, channels of $channel um"

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary

# The rows between the groups end 2 um short of the inner pin edges, and the
# pitch above leaves their rails' last 6.4 um (west) and 5.8 um (east) with
# no strap. The lower lanes' SRAM clock buffers are legalized onto those
# ends, and each draws about 40 uA along them (8.05 mV on run bank_route_8).
# A pair on the first and on the last sites of these rows feeds the ends.
set logic_west [lindex $columns 1 1]
set logic_east [lindex $columns 2 0]
set rows_west {}
set rows_east {}
set rows_top {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_west [ord::dbu_to_microns [$box xMin]]
  set row_east [ord::dbu_to_microns [$box xMax]]
  if {$row_west >= $logic_west && $row_east <= $logic_east} {
    lappend rows_west $row_west
    lappend rows_east $row_east
    lappend rows_top [ord::dbu_to_microns [$box yMax]]
  }
}
set rows_west [tcl::mathfunc::min {*}$rows_west]
set rows_east [tcl::mathfunc::max {*}$rows_east]
set rows_top [tcl::mathfunc::max {*}$rows_top]
set end_inset 0.24
set west_pair [expr {$rows_west + $end_inset}]
set east_pair [expr {$rows_east - $end_inset - $pair_width}]
puts "power: M5 pairs at x $west_pair and $east_pair um for the rows' ends, up to y $rows_top um"
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch [expr {$east_pair - $west_pair}] -offset [expr {$west_pair + $strap_width / 2 - $core_x}] \
  -number_of_straps 2

# pdngen cannot stop a strap short, so an M5 blockage over the band holds
# these pairs below it while the grid is made. Above the rows' top the rails
# cross the regular straps, and vias here would sit under the north-edge pins,
# which are kept clear only of straps that reach the edge.
set m5 [[ord::get_db_tech] findLayer M5]
set band_bottom [ord::microns_to_dbu [expr {$rows_top + 0.27}]]
set die_top [[$block getDieArea] yMax]
set band_blockages {}
foreach pair [list $west_pair $east_pair] {
  lappend band_blockages [odb::dbObstruction_create $block $m5 [ord::microns_to_dbu [expr {$pair - 0.1}]] \
    $band_bottom [ord::microns_to_dbu [expr {$pair + $pair_width + 0.1}]] $die_top]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins join the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}

# every supply pin on its net, every net whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "power: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "power: $unconnected supply pins are unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db [stage_db power]
