# milkfish_tla buffers at the partitions' pins
#
# Cells are made and connected in the database, which the timing graph
# follows, and legalized by the place stage's detailed placement after
# repair. The global route stage's pin buffers use insert_buffer: made in
# the database there, repair on the router's estimate after them stopped
# with EST-0104 (inconsistent parasitics state) on run top_route_12, with
# the estimate made again before it and without.

# The far partitions' signals cross the near partitions on M7
#
# Every signal between the band and u_bank2 or u_bank3 gets a pair of
# buffers on its own lane: one in the band's lowest rows straight above the
# far partition's pin, and one just outside the far partition's north edge
# at the pin. Between them the net runs straight over u_bank0 or u_bank1,
# where only M6 and M7 are free, so it takes M7 there. Without them the
# repeaters of these nets stand in the column channel, the only rows between
# the band and the row channel, and the router put their legs on M2 and M3
# along the channels (run top_route_11: 74 um of M3 down the column channel
# and 58 um of M4 and 30 um of M2 along the row channel on the net into
# u_bank3/fill_data[162], 248.8 ps in its last two legs).
#
# Nets from
# tie cells, clock nets, nets at a port and nets with a cell outside the
# band are left alone. The buffer that drives the crossing is LAUNCH_MASTER, the
# one at its far end LAND_MASTER. Returns the number of pairs.
proc far_buffer_pairs {far_banks launch_master land_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band_bottom 0
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set band_bottom [expr {max($band_bottom, [[[$block findInst $bank] getBBox] yMax])}]
  }
  set launch_y [expr {$band_bottom + int(1.0 * $dbu)}]
  set launch [[ord::get_db] findMaster $launch_master]
  set land [[ord::get_db] findMaster $land_master]
  if {$launch eq "NULL" || $land eq "NULL"} {
    error "far_buffers: no master $launch_master or $land_master"
  }
  set pairs 0
  set skipped 0
  foreach bank $far_banks {
    set inst [$block findInst $bank]
    set outline [$inst getBBox]
    set land_y [expr {[$outline yMax] + int(1.0 * $dbu)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set input [$iterm isInputSignal]
      if {!$input && ![$iterm isOutputSignal]} {
        continue
      }
      # the rest of the net must lie in the band
      set in_band 1
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        set cell [$other getInst]
        # another partition's pin on the same net keeps its own connection,
        # and a far one gets its own pair
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        if {[string match TIE* [[$cell getMaster] getName]]} {
          set in_band 0
          break
        }
        lassign [$cell getLocation] x y
        if {$y < $band_bottom} {
          set in_band 0
          break
        }
      }
      if {!$in_band || [llength [$net getBTerms]] > 0} {
        incr skipped
        continue
      }
      set pin_x [[$iterm getBBox] xCenter]
      set name "far_[regsub -all {[^A-Za-z0-9_]} "${bank}_[[$iterm getMTerm] getName]" _]"
      if {$input} {
        set band_master $launch
        set edge_master $land
      } else {
        set band_master $land
        set edge_master $launch
      }
      set band_cell [odb::dbInst_create $block $band_master ${name}_band]
      set edge_cell [odb::dbInst_create $block $edge_master ${name}_edge]
      $band_cell setLocation [expr {$pin_x - [$band_master getWidth] / 2}] $launch_y
      $edge_cell setLocation [expr {$pin_x - [$edge_master getWidth] / 2}] $land_y
      $band_cell setPlacementStatus PLACED
      $edge_cell setPlacementStatus PLACED
      set cross [odb::dbNet_create $block ${name}_cross]
      set leg [odb::dbNet_create $block ${name}_leg]
      $iterm disconnect
      if {$input} {
        # band: net -> band buffer -> cross -> edge buffer -> leg -> pin
        [$band_cell findITerm A] connect $net
        [$band_cell findITerm Y] connect $cross
        [$edge_cell findITerm A] connect $cross
        [$edge_cell findITerm Y] connect $leg
        $iterm connect $leg
      } else {
        # pin -> leg -> edge buffer -> cross -> band buffer -> net
        $iterm connect $leg
        [$edge_cell findITerm A] connect $leg
        [$edge_cell findITerm Y] connect $cross
        [$band_cell findITerm A] connect $cross
        [$band_cell findITerm Y] connect $net
      }
      incr pairs
    }
  }
  puts "far_buffers: $pairs signals of [join $far_banks {, }] with a buffer pair, $skipped left alone"
  return $pairs
}
