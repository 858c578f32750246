# milkfish_tla global route and repair on its wires at both corners
#
# Two routes. Setup and hold repair run on a route without the capacity cut:
# each of their moves reroutes its nets, and with the cut the router runs
# its congestion passes over the whole grid each time, so that in run
# top_route_6 the setup repair made fewer than 1,400 moves in 40 minutes,
# and with its passes bounded to 300 none in 18. The repaired netlist is
# then routed again with the cut, which the detailed route needs, and only
# electrical and hold repair follow on that route: electrical repair's 229
# nets took about five minutes there. The detailed route follows this last
# route's guides, which the last report reads.
source flow/common/setup.tcl
source flow/top/fastroute.tcl
load_clocked_stage cts -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use 1

set reports $::env(OUT_DIR)/reports
file mkdir $reports
route_with_fastroute "global_route: after the tree, uncut" 0.0
estimate_parasitics -global_routing
report_corner_slack "global_route: before repair,"

# Repair on the routed wires at both corners, with scan enable released as
# after the tree. Electrical repair runs again after hold repair, whose
# delay cells drove long wires over the slew limit in run top_route_3.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# The hold delay cells are free only for hold repair, as after the tree.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement -max_displacement {200 120}
optimize_mirroring
check_placement -verbose

# The repaired netlist routed again, with the cut
set_case_analysis 0 [get_ports scan_en]
route_with_fastroute "global_route: repaired netlist, cut" 0.25
estimate_parasitics -global_routing
report_corner_slack "global_route: before the last repair,"
unset_case_analysis [get_ports scan_en]
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The moved and new cells' nets are routed again, so that the report below
# reads routed wires. In run top_route_3 it read the placement estimate,
# -214 ps where the extracted route came to -236 ps.
global_route -start_incremental
detailed_placement -max_displacement {200 120}
optimize_mirroring
check_placement -verbose
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

report_corner_slack "global_route: after repair, routed estimate,"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

write_db [stage_db global_route]
