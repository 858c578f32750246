# milkfish_tla global route and repair on its wires at both corners
#
# Two routes, neither with a capacity cut. With the cut, each move of setup
# repair rerouted its nets with the router's congestion passes over the
# whole grid, so that in run top_route_6 the repair made fewer than 1,400
# moves in 40 minutes.
# Hold and electrical repair run on the placement estimate, because with the
# routed estimate each delay cell was rerouted the same way, and that repair
# had not ended after 20 minutes on the uncut route (run top_route_6). Their
# cells are short-wired, so the estimate serves them. The repaired netlist
# is then routed again, setup is repaired on that route, and its guides are
# the detailed route's. What remains goes to the ECO stage.
source flow/common/setup.tcl
source flow/top/fastroute.tcl
load_clocked_stage cts -placement
source flow/top/layer_rc.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use 1

set reports $::env(OUT_DIR)/reports
file mkdir $reports
route_with_fastroute "global_route: after the tree, uncut" [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0]
estimate_parasitics -global_routing
report_corner_slack "global_route: before repair,"

# Setup repair on the routed wires at both corners, with scan enable
# released as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_corner_slack "global_route: after setup repair, routed estimate,"

# Hold and electrical repair on the placement estimate. The hold delay cells
# are free only for hold repair, as after the tree, and electrical repair
# runs again after it, since its delay cells drove long wires over the slew
# limit in run top_route_3.
estimate_parasitics -placement
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {200 120}
optimize_mirroring
check_placement -verbose

# The repaired netlist routed again, and setup repaired once more on that
# route. Hold repair on the placement estimate put a delay cell on the
# m_axi_wready select tree in the strip, which read 163 ps on the routed
# estimate, and setup fell from +10.1 ps to -157.0 ps at SS (trial of run
# top_route_7d). Moved cells are rerouted incrementally.
route_with_fastroute "global_route: repaired netlist" [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0]
estimate_parasitics -global_routing
report_corner_slack "global_route: after hold repair, routed estimate,"
# The incremental route starts before this repair, so that every net that
# it changes is routed again with the moved cells' nets. In run
# top_route_7d it started after the repair, and on that run's routed
# database repair on the extracted wires stopped on a net whose guides
# reached one of its three pins (RSZ-0074, net13277 of the W slice's ready
# buffer place13285), which points to a net that this repair changed and
# the incremental route did not see.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
# A buffer at each slow partition input. The partition was closed with each
# input driven by its SDC's driving cell, and its timing view's input
# constraints are scalars taken at that slew. On the routed estimate of run
# top_route_9's tree, the top brought 159 ps on average to the partitions'
# inputs and 537 ps at worst, where nets ran on M2 and M3 along the
# channels, and flat timing read -129.8 ps into u_bank3's fill inputs
# against -27.6 ps on the view. A buffer of the driving cell at the pin
# gives the partition the slew that it was closed with, and the net to the
# buffer's input, now a cell pin with the library's slew limit, is repaired
# below as any net.
# insert_buffer legalizes each buffer with the detailed placer, which
# divides by zero (signal 8 in pointOffMacro) until the placer has been set
# up in the session, so it is run once first.
detailed_placement -max_displacement {200 120}
set block [ord::get_db_block]
set pin_buffers 0
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $bank]
  set outline [$inst getBBox]
  set buffered 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins $bank/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(PIN_BUFFER_SLEW)} {
      continue
    }
    # just outside the partition's edge at the pin
    set shape [$iterm getBBox]
    set x [expr {[$shape xCenter] / 1000.0}]
    set y [expr {[$shape yCenter] / 1000.0}]
    if {[$shape yMax] >= [$outline yMax]} {
      set y [expr {[$outline yMax] / 1000.0 + 1.0}]
    } elseif {[$shape yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] / 1000.0 - 1.0}]
    } elseif {[$shape xMin] <= [$outline xMin]} {
      set x [expr {[$outline xMin] / 1000.0 - 1.0}]
    } else {
      set x [expr {[$outline xMax] / 1000.0 + 1.0}]
    }
    insert_buffer -buffer_cell $::env(PIN_BUFFER) -net [$net getName] -load_pins $pin \
      -location [list $x $y] -buffer_name pinbuf_$pin_buffers -net_name pinbuf_net_$pin_buffers
    incr pin_buffers
    incr buffered
  }
  puts "global_route: $bank: $buffered inputs over $::env(PIN_BUFFER_SLEW) ps buffered at the pin"
}
# Electrical repair on the routed estimate as well. On the placement
# estimate, which takes every signal wire as M6, run top_route_9 left 334
# pins over the slew limit at SS once extracted (0.890 ns at wire21467/A),
# on nets that the router put on M2 and M3, and brought 159 ps on average
# to the partitions' inputs (537 ps at worst on this stage's estimate).
repair_design
report_corner_slack "global_route: after electrical repair, routed estimate,"
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {200 120}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_corner_slack "global_route: after repair, routed estimate,"
source flow/top/clock_balance.tcl
source flow/top/clock_skew.tcl
source flow/top/clock_delay.tcl
port_skew_report "global_route: port skew, routed estimate," [clock_skew_port_registers]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

write_db [stage_db global_route]
