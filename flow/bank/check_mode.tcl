# One mode's SDC on the placed partition: every name matches, every endpoint is constrained
source flow/common/setup.tcl
tee -variable sdc_log {load_stage global_place}
if {[regexp -line {^.*(STA-\d+|not found|matches nothing).*$} $sdc_log problem]} {
  error "$::env(SDC): names something that is not in the design: $problem"
}
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "$::env(SDC): check_setup is not clean"
}
puts "$::env(SDC): all names match, every endpoint is constrained"
