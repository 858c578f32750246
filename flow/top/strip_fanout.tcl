# Buffer trees for the strip's wide selects
#
# Each memory port slice selects its whole payload on one net: the output
# registers' load on the ready from the port, the skid registers' load on
# in_ready. Repair buffered these nets as serial chains along the strip. In
# run top_route_8 m_axi_wready reached about 290 selects through nine
# buffers, 513 ps from the port to the register (-148.4 ps in sign-off). Each
# such net, every load of which lies in the strip, gets a two-level tree
# here instead: leaf buffers over runs of STRIP_FANOUT_LEAF loads in x, and a
# root buffer at their centre.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $::env(STRIP_FANOUT_LEAF_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(STRIP_FANOUT_ROOT_BUFFER)]
set strip_top [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu $::env(SOUTH_STRIP)]}]

# A port's buffer stays on the register's own net, out of the tree
proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# nets whose loads all lie in the strip
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {$y >= $strip_top} {
      set loads {}
      break
    }
    if {![drives_port $inst]} {
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driven && [llength $loads] > $::env(STRIP_FANOUT_LIMIT)} {
    lappend wide_nets [list $net $loads]
  }
}
if {![llength $wide_nets]} {
  error "strip_fanout: no net in the strip has more than $::env(STRIP_FANOUT_LIMIT) loads"
}

set index 0
foreach entry $wide_nets {
  lassign $entry net loads
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set groups [expr {($count + $::env(STRIP_FANOUT_LEAF) - 1) / $::env(STRIP_FANOUT_LEAF)}]

  set trunk [odb::dbNet_create $block strip_fanout_trunk_$index]
  set root [odb::dbInst_create $block $root_master strip_fanout_root_$index]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $trunk

  set leaf_x {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lrange $loads $first $last]
    set leaf_net [odb::dbNet_create $block strip_fanout_net_${index}_$group]
    set leaf [odb::dbInst_create $block $leaf_master strip_fanout_leaf_${index}_$group]
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach member $members {
      lassign $member px py iterm
      $iterm disconnect
      $iterm connect $leaf_net
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $members]}]
    $leaf setLocation $x [expr {$y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    lappend leaf_x $x
  }

  set leaf_x [lsort -integer $leaf_x]
  $root setLocation [lindex $leaf_x [expr {[llength $leaf_x] / 2}]] [lindex [lindex $loads 0] 1]
  $root setPlacementStatus PLACED
  puts [format "strip_fanout: %s, %d loads from %.1f to %.1f um, %d leaf buffers" [$net getName] $count \
    [ord::dbu_to_microns [lindex [lindex $loads 0] 0]] [ord::dbu_to_microns [lindex [lindex $loads end] 0]] $groups]
  incr index
}
