# milkfish_tla register trees of both clocks and the branches on the root
source flow/common/setup.tcl
load_stage placed
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use
source flow/top/layer_rc.tcl
set_wire_rc -signal -layer M6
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

# Leaf nets behind the clock gates can span 80 um for ten registers, and one
# of the fill queue's read 112.8 ps of slew at TT in run top_route_8, where
# sign-off allows 60. Clock wires are cut at 100 um once the branches hang
# on the root's net, which would otherwise be taken from a repeater on the
# port's net, and before the strip's pins join their net, which would
# otherwise be cut up ahead of its tree.
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

# Strip tree from a buffer at the strip's centre, driven by one of its own
# beside the root buffer and on the root's input. Hung on the root's own
# net, the strip's buffer was reached through 161 ps of that net once
# extracted (run top_route_7d), and the strip stood 112 to 123 ps after the
# mean in run top_route_8.
# The strip's root wire is repeated after its tree is built, and delay
# buffers ahead of its root then bring it to the mean (flow/top/cts.tcl).
set root_buffer [[$root_net getFirstOutput] getInst]
set strip_driver [odb::dbInst_create $block $branch_master strip_clkdrv]
set strip_root [odb::dbNet_create $block strip_root_clk]
$strip_root setSigType CLOCK
[$strip_driver findITerm A] connect [[$root_buffer findITerm A] getNet]
[$strip_driver findITerm Y] connect $strip_root
$strip_driver setLocation {*}[$root_buffer getLocation]
$strip_driver setPlacementStatus PLACED

set strip_net [odb::dbNet_create $block strip_clk]
$strip_net setSigType CLOCK
set strip_buffer [odb::dbInst_create $block $branch_master strip_clkbuf]
[$strip_buffer findITerm A] connect $strip_root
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
puts "cts: strip driver at ([ord::dbu_to_microns [lindex [$root_buffer getLocation] 0]], [ord::dbu_to_microns [lindex [$root_buffer getLocation] 1]]) beside [$root_buffer getName]"

write_db [stage_db clock_tree]
