# Liberty view of a level at one corner, and its netlist with the slow one
source flow/common/setup.tcl
read_db $::env(VIEW_DB)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

set view_sdc [file join $views $design.$corner.sdc]
write_view_sdc $::env(SDC) $view_sdc

read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)

# Scan enable is released, so the model keeps the shift arcs of scan_in and
# the enable's own arcs for the shift mode of the level above.
unset_case_analysis [get_ports scan_en]
report_clock_latency -include_internal_latency > [file join $views clock_latency_$corner.rpt]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $views ${design}_$corner.lib]

if {$corner eq "slow"} {
  write_verilog [file join $views $design.v]
}
