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
# M6 about every 5.4 um: each crossing with a partition's M5 supply pins is
# a feed, and with M6 every 10.8 um the north partitions' VSS read 2.8% in
# the trial analyses with the grid above, 1.3% with 5.4 um.
# The drop analysis loads each partition at the middle of its M5 pins, so the
# pitch is stretched until a whole number fits between the two bank rows'
# middles, and a VSS and VDD pair is centred on each middle. At 5.4 um from
# the core's edge the north middles lay 2.1 um from a VDD strap, and that
# length of M5 made 1.8 of the 2.60% of run top_route_8.
set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set bank_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "milkfish_bank"} {
    set box [$inst getBBox]
    lappend bank_middles [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set bank_middles [lsort -real -unique $bank_middles]
set row_distance [expr {[lindex $bank_middles end] - [lindex $bank_middles 0]}]
set m6_pitch [expr {round(1000.0 * $row_distance / int($row_distance / 5.4)) / 1000.0}]
set m6_offset [expr {fmod([lindex $bank_middles 0] - 0.192 - $core_y, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 carry only the supplies. Straps of 2.0 um, the deck's widest,
# every 12.5 um: with straps of 1.6 um every 25 um and a single feed point
# for each bump, the static drop of run top_route_4 was 7.37% on VDD, 4 to 5%
# over the partitions. This grid and the bump pads below read 3.30% on that
# run's cells and currents, 1.4% over the partitions, and the descriptor
# macros' own grid takes the rest (trial drop analyses on its final database).
# M8 is doubled to every 6.25 um, with 1.125 um between straps to keep the
# deck's 1.0 um for wide metal. It takes the descriptor macros from 2.08% to
# 1.65% on VDD. M9 stays at 12.5 um because the bump sites sit on its straps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 5.0 -extend_to_boundary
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
# and M6 straps above those. Each macro is 6.1 x 16.8 um and its Liberty
# draws 5.5 mW in the workload, and with M5 straps every 2.4 um and only
# the core's M6 every 10.8 um above it, its current ran up to 16 um along
# 0.12 um of M5: the worst drop of run top_route_4 was at these macros.
# M5 every 1.2 um and M6 every 2.16 um took their drop from 3.30% to 2.48%
# in the trial analyses.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078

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

# Bump sites: a checkerboard of VDD and VSS bumps 25 um apart, on every
# other M9 strap of their net, so that each net has a bump every 50 um up
# each column and both nets reach the top and bottom rows. A bump is a
# 16 um pad over its strap and feeds it along 16 um, written as five feed
# points 4 um apart for the power sources of sign-off. In trial analyses on
# the final database of run top_route_4, one point for each bump read about
# twice the drop of a pad, and VDD bumps only in the rows of 12.5 + 50k um
# left the descriptor macros' corner 25 um from the nearest VSS bump.
set sites [open [file join $::env(OUT_DIR) bump_sites.txt] w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set first_row [expr {$net_name eq "VDD" ? 0 : 1}]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set straps [lsort -real -index 0 -unique $straps]
  if {[llength $straps] < 2} {
    error "power: $net_name has [llength $straps] M9 straps"
  }
  set index 0
  foreach strap $straps {
    lassign $strap x y_min y_max
    if {[incr index] % 2 == 0} {
      continue
    }
    set column [expr {($index - 1) / 2}]
    for {set row [expr {($column + $first_row) % 2}]} {$y_min + 12.5 + 25.0 * $row + 8.0 < $y_max} {incr row 2} {
      set y [expr {$y_min + 12.5 + 25.0 * $row}]
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        puts $sites [format "%s M9 %.3f %.3f" $net_name $x [expr {$y + $offset}]]
      }
    }
  }
}
close $sites

write_db [stage_db power]
