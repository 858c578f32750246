# North-edge pins: each lane's data in its column, control at the east end
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set pin_core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set control_x [expr {$die_width - $pin_core_x - $::env(CONTROL_PIN_SPAN)}]
# The lanes' logic sits between the macro groups, so the data pins are held
# to a span about the middle rather than spread over the groups.
set pin_span_x [expr {($die_width - $::env(LANE_PIN_SPAN)) / 2}]
set pin_column [expr {$::env(LANE_PIN_SPAN) / 4}]

for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "rd_data\[$bit\]" "wr_data\[$bit\]" "fill_data\[$bit\]"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend names "wr_strb\[$bit\]"
  }
  set start [expr {$pin_span_x + $lane * $pin_column}]
  set end [expr {min($start + $pin_column, $control_x)}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $end]
}

set control {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(rd|wr|fill)_(data|strb)\[} $name]} {
    lappend control $name
  }
}
set_io_pin_constraint -pin_names $control \
  -region [format "top:%.3f-%.3f" $control_x [expr {$die_width - $pin_core_x}]]

# Once the grid exists, no pin lands within 0.1 um of an M5 strap at the
# north edge, where the straps reach the die boundary.
set exclude {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire yMax] >= [$die yMax]} {
        lappend exclude -exclude [format "top:%.3f-%.3f" \
          [expr {[ord::dbu_to_microns [$wire xMin]] - 0.1}] [expr {[ord::dbu_to_microns [$wire xMax]] + 0.1}]]
      }
    }
  }
}

place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYERS) {*}$exclude
