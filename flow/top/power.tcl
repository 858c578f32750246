# milkfish_tla power grid: rails and M5 straps for the top's rows, M6 and M7
# straps over everything, landing on the partitions' M5 supply pins, and an
# M8 and M9 mesh fed at the bump sites
source flow/common/setup.tcl
read_db [stage_db floorplan]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut pitches above M6 keep pdngen's via arrays within the deck's spacing:
# 0.078 um between V6 cuts and 0.114 um between V8 cuts.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 and M7 straps end at the core's edge. Carried to the die's edge
# they met the pins on those layers, which the pin placer put beside or
# against them: all 16 markers that the router left after its last
# iteration, 15 at the linear port's M7 pins on the north edge and one at
# ring_rst_n on M6 on the west edge (run top_route_3).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each partition's M5 straps are its supply pins. The top's M6 straps cross
# them, so the macro grid needs only the connection.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells milkfish_bank \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

# Descriptor macros have M4 supply pins, crossed by M5 straps of their own
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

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

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, so that the grid check and later drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bump sites: one VDD and one VSS source on each M9 strap pair every 50 um
# of height, staggered by 25 um. They are written for the power sources of
# sign-off.
set sites [open [file join $::env(OUT_DIR) bump_sites.txt] w]
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stagger [expr {$net_name eq "VDD" ? 0.0 : 25.0}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      set y_min [ord::dbu_to_microns [$box yMin]]
      set y_max [ord::dbu_to_microns [$box yMax]]
      for {set y [expr {$y_min + 12.5 + $stagger}]} {$y < $y_max} {set y [expr {$y + 50.0}]} {
        puts $sites [format "%s M9 %.3f %.3f" $net_name $x $y]
      }
    }
  }
}
close $sites

write_db [stage_db power]
