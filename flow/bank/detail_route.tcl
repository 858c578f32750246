# milkfish_bank final global route, antennas and detailed route
source flow/common/setup.tcl
read_db [stage_db global_route]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
route_with_cugr "detail_route: repaired netlist"
write_guides $::env(OUT_DIR)/route.guide

# ASAP7's technology LEF has no antenna rules, so this stays a check.
set reports $::env(OUT_DIR)/reports
file mkdir $reports
check_antennas -report_file $reports/global_route_antenna.rpt

# The router settles in about 15 iterations here, and the later ones, with
# their wider windows, take minutes each without gain. Vias may land on M1
# pins only: a via on an SRAM's 24 nm M4 pin puts its enclosure into the
# macro's obstruction and onto its supply rail 48 nm inside the edge, so those
# pins are reached on M4 from the channel.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

check_antennas -report_file $reports/route_antenna.rpt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area

write_db [stage_db routed]
