# milkfish_tla reroute of the nets that detailed routing left with markers.
# It is the partition's ECO script with ECO_SCOPE=marked: each marker of the
# router's last report gets a temporary obstruction and its nets are routed
# again. A route without markers passes through unchanged.
set report [file join $::env(OUT_DIR) reports route_drc.rpt]
if {![file exists $report]} {
  error "eco_route: the detailed router's report $report is missing"
}
set file [open $report]
set markers [llength [regexp -all -inline -- {violation type:} [read $file]]]
close $file
puts "eco_route: $markers markers in the detailed router's last report"

if {$markers == 0} {
  source flow/common/setup.tcl
  read_db [stage_db routed]
  write_db [stage_db eco_route]
} else {
  set ::env(ECO_SCOPE) marked
  source flow/bank/eco_route.tcl
}
