# milkfish_bank power grid: M1 and M2 rails, M5 straps, SRAM pins on M4
source flow/common/setup.tcl
read_db [stage_db floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps run over the whole block, SRAMs included, and are the
# partition's supply pins. Nothing of the grid goes above M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins join the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply pin on its net, every net whole
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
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

# M5 is kept off a strip along each SRAM's pin edge, two routing cells wide,
# so its pins are reached on M4 from the channel. Otherwise the router drops
# vias on the 24 nm pins, or brings nets down from M5 over the macro, and the
# M4 metal then lies in the macro's obstruction and on its supply rails, which
# start 48 nm inside the edge. The strips come after the grid, whose straps
# stay.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [ord::microns_to_dbu $::env(PIN_EDGE_STRIP)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      incr pin_x $x
      incr pins
    }
  }
  if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
}

write_db [stage_db power]
