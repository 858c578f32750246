# Scan chain order of the top with the partitions' chains, for the shift simulation
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# partition order, chain by chain
set partition_chains [dict create]
set order [open $::env(SCAN_PARTITION_ORDER)]
gets $order
while {[gets $order line] >= 0} {
  lassign [split $line \t] chain position flop inverted
  dict lappend partition_chains $chain [list $flop $inverted]
}
close $order

# Each chain is followed from its port through buffers and inverters to the
# next SI pin or partition scan_in pin. Inversions are counted from the port
# (mod 2), and every SDFHx1 inverts again on QN.
proc is_repeater {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]}]
}

proc flip {iterm inverted} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match INV* $master] ? !$inverted : $inverted}]
}

proc next_stage {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "SI" || ([$master isBlock] && [string match {scan_in\[*\]} $pin])} {
      return [list $iterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_repeater $iterm]} {
      set found [next_stage [[[$iterm getInst] findITerm Y] getNet] [flip $iterm $inverted]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# inversion at the port, or -1 where the net does not reach it
proc port_inversion {net name inverted} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return $inverted
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_repeater $iterm]} {
      set found [port_inversion [[[$iterm getInst] findITerm Y] getNet] $name [flip $iterm $inverted]]
      if {$found >= 0} {
        return $found
      }
    }
  }
  return -1
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
  }
}

set out [open $::env(SCAN_ORDER) w]
puts $out "chain\tposition\tflop\tsi_inverted"
set own_total 0
set visited [dict create]
set entered [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set position 0
  set own 0
  set through ""
  while {[llength [set found [next_stage $net $inverted]]]} {
    lassign $found iterm inverted
    set inst [$iterm getInst]

    # A partition chain is taken whole from its own order and left at the
    # scan_out pin of the same index.
    if {[[$inst getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> index
      if {![dict exists $partition_chains $index]} {
        error "scan_order: chain $chain enters [$inst getName] at $pin, which has no chain in the partition's order"
      }
      if {[dict exists $entered "[$inst getName] $index"]} {
        error "scan_order: chain $chain enters [$inst getName] at $pin a second time"
      }
      dict set entered "[$inst getName] $index" $chain
      foreach stage [dict get $partition_chains $index] {
        lassign $stage flop flop_inverted
        puts $out "$chain\t$position\t[$inst getName]/$flop\t[expr {$inverted ^ $flop_inverted}]"
        incr position
      }
      set inverted [expr {!($inverted ^ $flop_inverted)}]
      set through " and [$inst getName] chain $index"
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} {
        error "scan_order: [$inst getName] scan_out\[$index\] is not connected"
      }
      continue
    }

    if {[dict exists $visited [$inst getName]]} {
      error "scan_order: chain $chain meets [$inst getName] a second time"
    }
    dict set visited [$inst getName] $chain
    puts $out "$chain\t$position\t[$inst getName]\t$inverted"
    incr position
    incr own
    set inverted [expr {!$inverted}]
    set net [[$inst findITerm QN] getNet]
  }

  # The last row is the port, with the inversion that it sees.
  set port_inverted [port_inversion $net "scan_out\[$chain\]" $inverted]
  if {$port_inverted < 0} {
    error "scan_order: chain $chain does not reach scan_out\[$chain\]"
  }
  puts $out "$chain\t$position\tscan_out\[$chain\]\t$port_inverted"
  puts "scan_order: chain $chain has $own flops$through, $position in all"
  incr own_total $own
}
close $out

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    incr flops
  }
}
if {$own_total != $flops} {
  error "scan_order: the chains hold $own_total of $flops scan flops of the top"
}

set partition_chain_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    incr partition_chain_count [dict size $partition_chains]
  }
}
if {[dict size $entered] != $partition_chain_count} {
  error "scan_order: the chains pass [dict size $entered] of $partition_chain_count partition chains"
}
puts "scan_order: $own_total flops of the top and [dict size $entered] partition chains in $chains chains,\
  written to $::env(SCAN_ORDER)"
