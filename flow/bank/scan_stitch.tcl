# Scan stitch by location: a serpentine over bands of rows, cut into equal
# chains. SDFHx1 has only QN, so the data inverts at every stage.
set block [ord::get_db_block]

# removes the cells that only fed a net that lost its last load
proc sweep_dead_driver {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep_dead_driver $input
  }
}

set band [ord::microns_to_dbu 10.0]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chains $::env(SCAN_CHAINS)
set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $members {
    set flop [lindex $entry 2]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The last flop takes the port, and the tie
  # and its buffer go.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  sweep_dead_driver $old
  puts "scan: chain $chain has [llength $members] flops"
}
