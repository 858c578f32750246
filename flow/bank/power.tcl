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
# Seven pairs a lane column (about 5.5 um apart) and one pair ending 0.09 um
# west of the first channel keep them all over the macros and the logic. The
# offset counts to the first strap's centre.
set block [ord::get_db_block]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME) && [$inst getOrient] eq "MY"} {
    lappend pin_edges [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set pin_edges [lsort -real $pin_edges]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch [expr {round(1000 * ([lindex $pin_edges end] - [lindex $pin_edges 0]) / (7 * ([llength $pin_edges] - 1))) / 1000.0}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_pair [expr {[lindex $pin_edges 0] - 0.09 - 1.5 * $strap_width - $strap_spacing - $core_x}]
set strap_offset [expr {round(1000 * ($first_pair - floor($first_pair / $strap_pitch) * $strap_pitch)) / 1000.0}]
puts "power: M5 straps at a pitch of $strap_pitch um from $strap_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins join the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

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
