# milkfish_tla clock trees, timing repair at SS and FF, detailed placement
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
clock_tree_synthesis -clk_nets strip_clk -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none
repair_clock_nets

detailed_placement -max_displacement {200 120}
estimate_parasitics -placement
write_db [stage_db cts_tree]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_corner_slack "cts: before repair,"

# Each partition's registers see its pin's arrival plus the view's own
# insertion delay, which the log sets beside the top's registers
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  puts [format "cts: %s/core_clk arrival %.1f ps" $name [get_property [get_pins $name/core_clk] arrival_max_rise]]
}
set band_arrivals {}
set strip_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [get_name [get_property $pin clocks]] ne "core_clk"} {
    continue
  }
  if {[string match "u_memport.*" [get_full_name $pin]]} {
    lappend strip_arrivals $arrival
  } else {
    lappend band_arrivals $arrival
  }
}
foreach {name arrivals} [list band $band_arrivals strip $strip_arrivals] {
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "cts: %s core_clk registers %d, arrival %.1f to %.1f ps, median %.1f ps" $name $count \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]
}
puts [format "cts: descriptor macro clock arrival %.1f ps" \
  [get_property [get_pins {u_ring_regs.u_desc_store.g_word[0].u_regfile.u_macro/wclk}] arrival_max_rise]]

# Repair at both corners with SLVT. Scan enable is released so that the
# shift paths of the chains get their hold repair too. The hold delay cells
# are free only for hold repair: in run top_route_4, free during setup
# repair as well, that repair ended at -200.6 ps at SS with an HB3xp67 in
# the m_axi_wready path, from -66.8 ps in its previous pass.
set_stage_dont_use 1
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
# In run top_route_3 hold repair left delay cells driving 29 fF of wire at
# 0.57 ns of slew, and 1,096 pins over the slew limit after extraction.
# Electrical repair after hold repair buffers those wires; hold is then
# repaired again for what the new buffers changed.
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement {200 120}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_slack "cts: after repair,"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
tee -file $reports/cts_cells.rpt -quiet {report_cell_usage -verbose}

write_db [stage_db cts]
