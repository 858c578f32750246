# Cells of the memory port's slices left in the band, pulled into the strip

# A cell in the band whose every load is in the strip, and which has an
# input from the strip or a memory port pin, moves to the mean position of
# its neighbours there, so that its signal crosses the die once. A cell that
# drives a port stays: the output gates of the reset's AND with each valid
# and ready, pulled beside their pins, left the crossing to the reset's
# buffer tree (m_axi_awvalid at -99.9 ps on run top_route_13). On run
# top_route_13 an inverter of the B slice's ready stayed at y = 279 um,
# where the timing-driven pass had put it before its register moved to the
# strip, while its register and both of its loads stood beside m_axi_bready
# (-135.8 ps at placement, ten buffers up to it and back), and the AND of
# the R slice's valid with the fill queue's ready stayed beside the ready's
# register in the band while it selects the slice's data in the strip
# (-36.5 ps).
proc pull_stranded {strip_top} {
  set block [ord::get_db_block]
  set pulled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"
        || [lindex [$inst getLocation] 1] < $strip_top} {
      continue
    }
    set xs {}
    set ys {}
    set stranded 1
    set strip_input 0
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getName] in {core_clk scan_en}} {
        set stranded 0
        break
      }
      set output [$iterm isOutputSignal]
      if {!$output && [llength [$net getITerms]] > 16} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$output || ![string match "m_axi_*" [$bterm getName]] || !$found} {
          set stranded 0
          break
        }
        lappend xs $x
        lappend ys $y
        set strip_input 1
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ($output && ![$other isInputSignal]) || (!$output && ![$other isOutputSignal])} {
          continue
        }
        lassign [$cell getLocation] x y
        if {[[$cell getMaster] isBlock]} {
          set stranded 0
          break
        }
        if {$y >= $strip_top} {
          if {$output} {
            set stranded 0
            break
          }
          continue
        }
        lappend xs $x
        lappend ys $y
        if {$output} {
          incr loads
        } else {
          set strip_input 1
        }
      }
      if {!$stranded} {
        break
      }
    }
    if {$stranded && $loads && $strip_input} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      incr pulled
    }
  }
  return $pulled
}

proc pull_stranded_passes {strip_top stage} {
  for {set pass 0} {$pass < 3} {incr pass} {
    puts "$stage: [pull_stranded $strip_top] cells between the slices and the ports pulled into the strip"
  }
}
