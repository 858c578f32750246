# milkfish_bank views for the top: Liberty of one corner, and LEF and netlist with the slow one
source flow/common/setup.tcl
read_db [stage_db final]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# The functional SDC without its driving cell, which write_timing_model would
# count into every arc. The top drives the pins itself.
set source [open $::env(SDC)]
set view_sdc [file join $views milkfish_bank.$corner.sdc]
set sdc [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc

read_spef $::env(OUT_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(OUT_DIR)/final.spef

# Scan enable is released, so the model keeps the shift arcs of scan_in and
# the enable's own arcs for the top's shift mode.
unset_case_analysis [get_ports scan_en]
report_clock_latency -include_internal_latency > [file join $views clock_latency_$corner.rpt]

write_timing_model -library_name milkfish_bank_$corner -cell_name milkfish_bank \
  [file join $views milkfish_bank_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views milkfish_bank.lef]
  write_verilog [file join $views milkfish_bank.v]
}
