# milkfish_tla register trees of both clocks and the branches on the root
source flow/common/setup.tcl
load_stage placed
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use
set_wire_rc -signal -layer M6
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# The partitions and the descriptor macros leave the clock net for the
# tree. As sinks, the builder put them on one macro tree with the clock
# gates, and behind those the registers reached 680 ps against 230 ps for
# the ungated ones. They get branches of their own after the tree.
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(MACRO_NAME)} {
    set pin_names {wclk rclk}
  } elseif {$master eq "milkfish_bank"} {
    set pin_names {core_clk}
  } else {
    continue
  }
  foreach pin_name $pin_names {
    set pin [$inst findITerm $pin_name]
    set core_net [$pin getNet]
    $pin disconnect
    lappend macro_pins $pin
  }
}
puts "cts: [llength $macro_pins] macro and partition clock pins taken off [$core_net getName]"

# The memory port's slices in the south strip get a tree of their own,
# hung on the root after the band's. In one tree with the band, the builder
# drew the band's branches down towards the strip (run top_cts_1).
set strip_pins {}
foreach inst [$block getInsts] {
  if {![string match "u_memport.*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] eq $core_net} {
      $iterm disconnect
      lappend strip_pins $iterm
    }
  }
}
if {![llength $strip_pins]} {
  error "cts: no clock pins of the memory port's slices"
}
puts "cts: [llength $strip_pins] slice clock pins taken off [$core_net getName]"

# Register trees of both clocks
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -apply_ndr none
repair_clock_nets

# Branches, one buffer next to the pins of each partition and one for the
# descriptor macros, all on the net after the core tree's root buffer. A
# partition's own tree takes about 200 ps at SS, about as long as the top's
# tree below that net, so its registers are clocked with the top's. The
# descriptor macros are then clocked ahead of the band's registers, which
# meets their 50 ps hold time without delay cells, as in the partition.
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq "" || $root_net eq "NULL"} {
  error "cts: the tree has no root buffer on core_clk"
}
set branches [dict create]
foreach pin $macro_pins {
  set inst [$pin getInst]
  set branch [expr {[[$inst getMaster] getName] eq "milkfish_bank" ? [$inst getName] : "regfile"}]
  dict lappend branches $branch $pin
}
set branch_master [[ord::get_db] findMaster $::env(BRANCH_CLOCK_BUFFER)]
dict for {branch pins} $branches {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set net [odb::dbNet_create $block "${branch}_clk"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $branch_master "${branch}_clkbuf"]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: branch $branch at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) on [$root_net getName]"
}

# Strip tree from a buffer at the strip's centre on the root's net
set strip_net [odb::dbNet_create $block strip_clk]
$strip_net setSigType CLOCK
set strip_buffer [odb::dbInst_create $block $branch_master strip_clkbuf]
[$strip_buffer findITerm A] connect $root_net
[$strip_buffer findITerm Y] connect $strip_net
set x 0
set y 0
foreach pin $strip_pins {
  $pin connect $strip_net
  lassign [$pin getAvgXY] found px py
  incr x $px
  incr y $py
}
$strip_buffer setLocation [expr {$x / [llength $strip_pins]}] [expr {$y / [llength $strip_pins]}]
$strip_buffer setPlacementStatus PLACED

write_db [stage_db clock_tree]
