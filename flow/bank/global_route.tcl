# milkfish_bank global route, repair on routed wires, antennas
source flow/common/setup.tcl
load_clocked_stage cts -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use 1
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Capacity kept back on each layer for pin access and the router's detours
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The stage fails on any overflow.
set reports $::env(OUT_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_guides $::env(OUT_DIR)/route.guide
estimate_parasitics -global_routing

report_corner_slack "global_route: before repair,"

# Repair on the routed wires at both corners, rerouting what it touches
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this stays a check.
check_antennas -report_file $reports/global_route_antenna.rpt

report_corner_slack "global_route: after repair,"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
check_placement -verbose

write_db [stage_db global_route]
