# milkfish_bank abstract for the top: LEF and the Liberty view of one corner
source flow/common/setup.tcl
read_db $::env(BANK_DB)

set corner $::env(CORNER)
set out [file join $::env(OUT_DIR) abstract]
file mkdir $out

set abstract_sdc [file join $out milkfish_bank.$corner.sdc]
write_view_sdc $::env(BANK_SDC) $abstract_sdc
read_sdc $abstract_sdc

# Wires count once the cells are placed. A floorplan gives ideal nets.
source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
puts "abstract: $::env(BANK_DB) at the $corner corner, placed $placed"

write_timing_model -library_name milkfish_bank_$corner -cell_name milkfish_bank \
  [file join $out milkfish_bank_$corner.lib]

# The view is written from the placed partition, so layers that it has not
# routed yet are blocked whole.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out milkfish_bank.lef]
}
