# Top scan stitch. Chains 0 to 7 each run through a segment of the band's
# core-clock flops and then through one partition chain (bank b takes
# chains 2b and 2b+1). Chain 8 holds the ring-clock flops.
set block [ord::get_db_block]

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

# clock port behind a flop's clock pin, through the clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# Flops are taken one clock net at a time, so that neighbours in a chain
# mostly share a gated branch of the tree. Across branches the tree's
# on-chip variation left nearly every shift path short of hold (15,689
# endpoints in a trial). The nets follow their mean place, and each net's
# flops a serpentine over 10 um bands of rows.
set band [ord::microns_to_dbu 10.0]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {$port ni {core_clk ring_clk}} {
    error "scan: [$inst getName] has no clock port behind it"
  }
  dict lappend groups [list $port [$clock_net getName]] $inst
}

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

set core_groups {}
set ring_groups {}
dict for {key insts} $groups {
  set x 0.0
  set y 0.0
  set members {}
  foreach inst $insts {
    lassign [$inst getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
    lappend members [list $flop_x $flop_y $inst]
  }
  set count [llength $insts]
  set ordered [lmap entry [serpentine $members $band] {list 0 0 [lindex $entry 2]}]
  set entry [list [expr {$x / $count}] [expr {$y / $count}] $ordered]
  if {[lindex $key 0] eq "core_clk"} {
    lappend core_groups $entry
  } else {
    lappend ring_groups $entry
  }
}
set core_flops {}
foreach entry [serpentine $core_groups $band] {
  lappend core_flops {*}[lindex $entry 2]
}
set ring_flops {}
foreach entry [serpentine $ring_groups $band] {
  lappend ring_flops {*}[lindex $entry 2]
}
puts "scan: [dict size $groups] clock nets"

# Links a list of flops behind a net and returns the last QN net
proc link_flops {net flops} {
  foreach entry $flops {
    set flop [lindex $entry 2]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# The RTL ties the ports' and partitions' scan outputs low. The chain end
# takes the port, and the tie and its buffer go.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    sweep_dead_driver $old
  }
}

set segments 8
set length [expr {([llength $core_flops] + $segments - 1) / $segments}]
for {set chain 0} {$chain < $segments} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set net [link_flops [[$block findBTerm "scan_in\[$chain\]"] getNet] $members]

  set bank [$block findInst "u_bank[expr {$chain / 2}]"]
  set bank_in [$bank findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set old [$bank_in getNet]
  $bank_in disconnect
  $bank_in connect $net
  if {$old ne "NULL"} {
    sweep_dead_driver $old
  }

  set bank_out [$bank findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set out_net [$bank_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_bank_out_$chain"]
    $bank_out connect $out_net
  }
  drive_port "scan_out\[$chain\]" $out_net
  puts "scan: chain $chain has [llength $members] flops and [$bank getName] chain [expr {$chain % 2}]"
}

# Chain 8 must not end on a synchronizer's first stage, whose output is
# meant to settle for a whole cycle before anything samples it.
set last [lindex $ring_flops end 2]
if {[string match {*_sync.stage\[0\]*} [$last getName]]} {
  set ring_flops [linsert [lrange $ring_flops 0 end-1] end-1 [lindex $ring_flops end]]
}
set net [link_flops [[$block findBTerm "scan_in\[8\]"] getNet] $ring_flops]
drive_port "scan_out\[8\]" $net
puts "scan: chain 8 has [llength $ring_flops] ring flops"
