# milkfish_tla detailed route on the global route stage's guides
#
# The router follows the guides that the global route stage left in its
# database: its resistance-aware first route and the incremental route of
# the nets that repair changed. That is the route that the stage's last
# report and its electrical repair read. In run top_route_4 this stage
# routed globally once more, with the repaired netlist's slack, and put
# nets that the stage had on M6 and M7 onto M2 and M3: the 250 um net into
# place11972/A had an M7 guide at global route and 192.8 um of M3 after
# detailed route, and the extracted slack was -116.8 ps at SS where the
# stage's routed estimate had read -32.8 ps.
source flow/common/setup.tcl
load_clocked_stage global_route -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "detail_route: [llength $unguided] nets have no guide in the global route database, first [lrange $unguided 0 4]"
}
puts "detail_route: every signal net has a guide from the global route stage"

set reports $::env(OUT_DIR)/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file $reports/route_antenna.rpt
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area

write_db [stage_db routed]
