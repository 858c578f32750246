# milkfish_bank global placement, timing-driven
source flow/common/setup.tcl

# every SDC name must match
tee -variable sdc_log {load_stage power}
if {[regexp -line {^.*(STA-\d+|not found|matches nothing).*$} $sdc_log problem]} {
  error "global_place: the SDC names something that is not in the design: $problem"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use

# Cells first, then scan chains and pins next to their logic, then the
# timing-driven pass.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/bank/scan_stitch.tcl
source flow/bank/pins.tcl

# Every endpoint must be constrained once the chains are in.
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "global_place: check_setup is not clean"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db [stage_db global_place]

# A legalized copy shows that the macros, rows and taps admit a legal
# placement. It is not written.
detailed_placement
check_placement -verbose
