# milkfish_bank repair and detailed placement, with the slow-corner report
source flow/common/setup.tcl
load_stage global_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use
estimate_parasitics -placement

# The functional SDC holds scan enable at 0, and the resizer then leaves
# its port and its net of some 3,500 flops unbuffered. It is freed for the
# repair and held again for the reports.
unset_case_analysis [get_ports scan_en]

# port buffers and electrical repair
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# reports at SS with derates
set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
tee -file $reports/place_cells.rpt -quiet {report_cell_usage -verbose}

write_db [stage_db placed]
write_def $::env(OUT_DIR)/placed.def
