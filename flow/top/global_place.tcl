# milkfish_tla global placement, timing-driven, of the band's logic
source flow/common/setup.tcl

# every SDC name must match
tee -variable sdc_log {load_stage power}
if {[regexp -line {^.*(STA-\d+|not found|matches nothing).*$} $sdc_log problem]} {
  error "global_place: the SDC names something that is not in the design: $problem"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use

# The partitions' pins sit high on M5 and their wires to the band run on M6
# and M7, so the estimate uses M6 for signals.
set_wire_rc -signal -layer M6

# Cells first, then the pins next to their logic and the scan stitch, then
# the timing-driven pass
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/top/pins.tcl
source flow/top/scan_stitch.tcl

tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "global_place: check_setup is not clean"
}

# Routability-driven as well: the placer inflates cells where its wire
# estimate crowds, which is the band's lowest rows about the centre line
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db [stage_db global_place]
