# milkfish_tla final global route, antenna check and detailed route
source flow/common/setup.tcl
source flow/top/fastroute.tcl
load_clocked_stage global_route -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
route_with_fastroute "detail_route: repaired netlist"
write_guides $::env(OUT_DIR)/route.guide

set reports $::env(OUT_DIR)/reports
file mkdir $reports
check_antennas -report_file $reports/global_route_antenna.rpt

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $reports/route_antenna.rpt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area

write_db [stage_db routed]
