# milkfish_bank global route and repair on its wires at both corners
source flow/common/setup.tcl
load_clocked_stage cts -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use 1
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# FastRoute takes M5 over the SRAMs as blocked, although their LEF obstructs
# only M1 to M4, and then finds no way out of the channels but their north
# ends. CUGR sees M5 there, so it routes the partition. It runs once a
# session, because a second run in the same session has lost guides.
set reports $::env(OUT_DIR)/reports
file mkdir $reports
route_with_cugr "global_route: after the tree"
estimate_parasitics -global_routing
report_corner_slack "global_route: before repair,"

# Repair on the routed wires at both corners, with scan enable released as
# after the tree. The repaired netlist is routed again by detail_route.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# The repair reads the placement estimate, and the routed wires came out
# longer: in run bank_route_7 a NAND2x1 drove 90 um of routed wire to six
# buffers at 0.336 ns against the 0.32 ns limit. Slew is repaired with a
# margin of a fifth for that.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_corner_slack "global_route: after repair, placement estimate,"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

write_db [stage_db global_route]
