# milkfish_tla strip clock tree, timing repair at SS and FF, detailed placement
#
# The strip's tree is built in a session of its own. A second
# clock_tree_synthesis in the session of the register trees stopped in its
# characterization (CTS-0065), and in a fresh session its dummy loads
# crashed the builder (placeDummyCell), so it goes without them.
source flow/common/setup.tcl
load_stage clock_tree
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use
source flow/top/layer_rc.tcl
set_wire_rc -signal -layer M6
estimate_parasitics -placement

clock_tree_synthesis -clk_nets strip_clk -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -dont_use_dummy_load
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

# Sign-off holds every register at a port within 50 ps of the mean arrival
# of all core_clk registers, at every corner. The strip's tree is built
# early, and delay buffers ahead of its root bring its median to within
# STRIP_CLOCK_WINDOW of the mean on the correlated estimate. In run
# top_route_8, balanced on the platform's wire values, the strip stood 112
# to 123 ps late once extracted.
set ::clock_tree_built 1
read_sdc $::env(SDC)
proc strip_offset {} {
  estimate_parasitics -placement
  set all {}
  set strip {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_name [get_property $pin clocks]] ne "core_clk"} {
      continue
    }
    lappend all $arrival
    if {[string match "u_memport.*" [get_full_name $pin]]} {
      lappend strip $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set strip [lsort -real $strip]
  set median [lindex $strip [expr {[llength $strip] / 2}]]
  return [list $mean $median [lindex $strip 0] [lindex $strip end]]
}
# Registers off the tree's inner nets, and late gates with port registers
# moved up their path, ahead of the strip's balance to the mean
source flow/top/clock_balance.tcl
estimate_parasitics -placement
clock_sinks_to_leaves
clock_balance_gates $::env(GATE_WINDOW) $::env(GATE_DISTANCE) [dict merge [clock_port_registers] [clock_far_fill_registers]]
source flow/top/clock_skew.tcl
source flow/top/clock_delay.tcl
# Port skew: the builder leaves some groups of port registers early and a
# few late. Sign-off holds each register at a linear or memory port, and
# each scan chain's first and last register, within 50 ps of the mean
# arrival of all core_clk registers. On run top_route_18 it read 71.5 ps at
# SS: the write buffer's gated entries up to 67.1 ps before the mean, the
# read buffer's pointers 45 to 49 ps before it on leaves of the register
# tree, and u_front.u_read_ctx.u_walk.gen_id[5], a scan chain's end, 71.5 ps
# after it. With TREE_PORT_SKEW, early gated groups and leaves with port
# registers get delay buffers after their driver (GATE_WINDOW, LEAF_WINDOW,
# LEAF_TARGET, PORT_DELAY_MARGIN), and port registers late by more than
# PORT_SKEW_WINDOW move up their own clock path (flow/top/clock_delay.tcl,
# flow/top/clock_skew.tcl). Made in the timing ECO on that run's routed
# database, the same moves took 385 hold delay cells, which the ECO's route
# could not fit at the band's foot (225 markers). Here they come before the
# strip's balance to the new mean and before the hold repair, so that the
# hold cells are placed ahead of the global route.
estimate_parasitics -placement
set port_registers [clock_skew_port_registers]
port_skew_report "cts: port skew after the builder," $port_registers
if {$::env(TREE_PORT_SKEW)} {
  clock_delay_early_groups $::env(GATE_WINDOW) $::env(LEAF_WINDOW) $::env(LEAF_TARGET) \
    $::env(PORT_DELAY_MARGIN) $::env(PORT_DELAY_BUFFER) $port_registers
  estimate_parasitics -placement
  clock_port_late $::env(PORT_SKEW_WINDOW) $::env(SKEW_DISTANCE) $port_registers
  set delay_cells [get_cells -quiet port_skew_delay_*]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
  estimate_parasitics -placement
  port_skew_report "cts: port skew after the moves," $port_registers
}

set strip_clkbuf [$block findInst strip_clkbuf]
lassign [$strip_clkbuf getLocation] strip_x strip_y
for {set delay 0} {1} {incr delay} {
  lassign [strip_offset] mean median first last
  puts [format "cts: strip delay buffers %d, registers' mean arrival %.1f ps, strip %.1f to %.1f ps, median %.1f ps" \
    $delay $mean $first $last $median]
  if {$median >= $mean - $::env(STRIP_CLOCK_WINDOW)} {
    break
  }
  if {$delay == 8} {
    error "cts: eight delay buffers left the strip's median [format %.1f [expr {$mean - $median}]] ps ahead of the mean"
  }
  set input_net [[[$strip_clkbuf findITerm A] getNet] getName]
  insert_buffer -buffer_cell $::env(STRIP_DELAY_BUFFER) -net $input_net \
    -load_pins [get_pins strip_clkbuf/A] \
    -location [list [ord::dbu_to_microns $strip_x] [ord::dbu_to_microns $strip_y]] \
    -buffer_name strip_clkdelay_$delay -net_name strip_clkdelay_net_$delay
  foreach net [list [$block findNet $input_net] [[$strip_clkbuf findITerm A] getNet]] {
    $net setSigType CLOCK
  }
}
# A strip that is late with no delay buffer gets them on the other side:
# ahead of every load that leaves the strip's trunk, on each net from the
# strip driver's input back to the clock port. Those are the gated trees'
# root, the ungated register tree's delay chain (which the wire repeaters
# put on an earlier net), and below them the partitions' and the descriptor
# macros' branches, so that all but the strip are clocked later by the same
# buffer. Delayed on the driver's own net alone (run top_route_14's first
# tree), the gated trees moved 79 ps and the ungated ones not at all, and
# setup read -182.6 ps before repair.
proc trunk_branches {driver} {
  set branches {}
  set inst $driver
  while {1} {
    set net [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      lappend branches $net $loads
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL" || $source eq ""} {
      break
    }
    set inst [$source getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      break
    }
  }
  return $branches
}

set strip_driver [$block findInst strip_clkdrv]
for {set late 0} {$median > $mean + $::env(STRIP_CLOCK_WINDOW)} {incr late} {
  if {$late == 8} {
    error "cts: eight delay buffers ahead of the register trees left the strip's median [format %.1f [expr {$median - $mean}]] ps after the mean"
  }
  set level 0
  foreach {shared_net loads} [trunk_branches $strip_driver] {
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lassign [[[lindex $loads 0] getInst] getLocation] other_x other_y
    insert_buffer -buffer_cell $::env(STRIP_DELAY_BUFFER) -net [$shared_net getName] \
      -load_pins $pins \
      -location [list [ord::dbu_to_microns $other_x] [ord::dbu_to_microns $other_y]] \
      -buffer_name trees_clkdelay_${late}_$level -net_name trees_clkdelay_net_${late}_$level
    $shared_net setSigType CLOCK
    foreach iterm $loads {
      [$iterm getNet] setSigType CLOCK
    }
    incr level
  }
  if {!$level} {
    error "cts: the strip's trunk has no other load"
  }
  lassign [strip_offset] mean median first last
  puts [format "cts: tree delay buffers %d on %d nets of the trunk, registers' mean arrival %.1f ps, strip %.1f to %.1f ps, median %.1f ps" \
    [expr {$late + 1}] $level $mean $first $last $median]
}
if {$median > $mean + $::env(STRIP_CLOCK_WINDOW)} {
  puts [format "cts: strip median %.1f ps after the mean, more than the window" [expr {$median - $mean}]]
}

detailed_placement -max_displacement {200 120}
estimate_parasitics -placement
write_db [stage_db cts_tree]

# Port budgets follow the tree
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
port_skew_report "cts: port skew after repair," $port_registers
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
tee -file $reports/cts_cells.rpt -quiet {report_cell_usage -verbose}

write_db [stage_db cts]
