# Fill, final database, netlist, parasitics and timing at SS and FF
source flow/common/setup.tcl
# The routed database, or the ECO's where a level has one (FINISH_STAGE)
read_db [stage_db [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "routed"}]]
set block [ord::get_db_block]

# Filler cells in every gap of the rows. Decap cells would need spacing
# checks against the routed wires, so only plain fillers go in.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db [stage_db final]
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v

set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_design_area

# Extraction and the final report. The SDC is read once the parasitics are
# in, and the SPEF again after it, so that the SDC's loads are timed with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/final.spef
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_DIR)/final.spef
}

report_corner_slack "finish: extracted,"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency > $reports/final_latency.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
tee -file $reports/final_cells.rpt -quiet {report_cell_usage -verbose}
