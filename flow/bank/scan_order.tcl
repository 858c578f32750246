# Scan chain order of the final partition, for the shift simulation
source flow/common/setup.tcl
read_db [stage_db final]
set block [ord::get_db_block]

# Each chain is followed from scan_in through buffers and inverters to the
# next SI pin. The inversion column counts the inverting stages from the
# port to the flop's SI (mod 2). Every SDFHx1 inverts again on QN.
proc next_stage {net inverted} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      set found [next_stage [[[$iterm getInst] findITerm Y] getNet] $flip]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set out [open $::env(SCAN_ORDER) w]
puts $out "chain\tposition\tflop\tsi_inverted"
set total 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set position 0
  while {[llength [set found [next_stage $net $inverted]]]} {
    lassign $found flop inverted
    puts $out "$chain\t$position\t[$flop getName]\t$inverted"
    incr position
    set inverted [expr {!$inverted}]
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    error "scan_order: chain $chain does not reach scan_out\[$chain\]"
  }
  puts "scan_order: chain $chain has $position flops"
  incr total $position
}
close $out

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    incr flops
  }
}
if {$total != $flops} {
  error "scan_order: the chains hold $total of $flops scan flops"
}
puts "scan_order: $total flops in $::env(SCAN_CHAINS) chains, written to $::env(SCAN_ORDER)"
