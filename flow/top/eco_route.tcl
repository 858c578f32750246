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
  # The partition's script routes with vias in M1 pins, as the partition's
  # own route does. The top's route has no such setting, and in run
  # top_route_3 the ECO stopped three times with DRT-1231 on 89 pins that
  # it had not touched. It runs here with the pin access of the top's route.
  rename detailed_route eco_detailed_route
  proc detailed_route {args} {
    foreach option {-via_in_pin_bottom_layer -via_in_pin_top_layer} {
      set index [lsearch -exact $args $option]
      if {$index >= 0} {
        set args [lreplace $args $index [expr {$index + 1}]]
      }
    }
    puts "eco_route: detailed_route $args"
    eco_detailed_route {*}$args
  }
  set ::env(ECO_SCOPE) marked
  source flow/bank/eco_route.tcl
}
