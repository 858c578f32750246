# milkfish_bank detailed route
source flow/common/setup.tcl
read_db [stage_db global_route]
if {![grt::have_routes]} {
  error "detail_route: the database has no global route"
}

set reports $::env(OUT_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

check_antennas -report_file $reports/route_antenna.rpt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area

write_db [stage_db routed]
