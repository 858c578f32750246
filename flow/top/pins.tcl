# Top pins: linear port north, memory port south, ring, scan, clock and
# reset west, none in the keep-out
set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
set pin_die_width [ord::dbu_to_microns [$pin_die dx]]
set pin_die_height [ord::dbu_to_microns [$pin_die dy]]
set pin_keepout_x [expr {$pin_die_width - $::env(KEEPOUT)}]
set pin_keepout_y [expr {$pin_die_height - $::env(KEEPOUT)}]

proc bank_span {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
lassign [bank_span u_bank0] west_start west_end
lassign [bank_span u_bank1] east_start east_end

proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Memory port on M7 along the south edge under banks 2 and 3. The pins are
# packed into 160 um around the channel between the two banks, because their
# nets run north through and over the array to the band, and spread over the
# whole edge the farthest took 560 um of wire and 430 ps (run top_place_5).
# Write data leave from output registers with the least slack, so they take
# the middle, with the read data split to either side. Each pin goes on an
# M7 track, and place_pin fixes it, so place_pins leaves it.
set memory_ports [ports_matching m_axi_*]
set read_data [lsearch -all -inline -regexp $memory_ports {^m_axi_rdata}]
set read_half [expr {[llength $read_data] / 2}]
set memory_order [lrange $read_data 0 [expr {$read_half - 1}]]
foreach pattern {{^m_axi_r[^d]} {^m_axi_ar} {^m_axi_w[^d]} {^m_axi_wdata} {^m_axi_aw} {^m_axi_b}} {
  lappend memory_order {*}[lsearch -all -inline -regexp $memory_ports $pattern]
}
lappend memory_order {*}[lrange $read_data $read_half end]
set south_west_end [lindex [bank_span u_bank2] 1]
set south_east_start [lindex [bank_span u_bank3] 0]
set memory_centre [expr {($south_west_end + $south_east_start) / 2.0}]
set memory_span 160.0
set memory_start [expr {$memory_centre - $memory_span / 2.0}]
set memory_pitch [expr {$memory_span / [llength $memory_order]}]
set position 0
foreach name $memory_order {
  set x [expr {$memory_start + ($position + 0.5) * $memory_pitch}]
  set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
  place_pin -pin_name $name -layer M7 -location [list $x 0.1] -pin_size {0.032 0.2} -force_to_die_boundary
  incr position
}

# Linear port on the north edge, each data lane above its column. Bank 1 is
# mirrored, so the high half's lanes run east to west, and they are packed
# west of the keep-out. The control pins stand over the centre line, where
# the address generator and the directory sit. Each pin is placed evenly
# within its span, on M5 and M7 in turn, and place_pin fixes it. In run
# top_route_7d place_pins put them beside the placed cells: lane 3's data
# pins packed 11 to the micron on M5 just west of the control pins, the
# cells under them stood at 66 to 81% in the band's top 10 um, and detailed
# routing left 222 markers there, on M2 to M4 within 8 um of the edge.
# The control span is 12 um each side of the channel (6 um in that run),
# so that the 130 control pins stand 0.26 um apart, about the data pins'
# 0.20 um.
set control_span 12.0
set low_end [expr {$west_end - $control_span}]
set high_start [expr {$east_start + $control_span}]
set high_end [expr {$pin_keepout_x - 1.0}]
# Once the grid exists (the pins are placed again after global placement),
# no pin stands in the column of an M5 or M7 supply strap of its layer that
# reaches within 1 um of the north edge, nor within 0.1 um of one: those
# straps end 0.52 um short of the edge, and in run top_route_8, whose pins
# were placed without this rule, 80 pins stood in such columns.
set north_straps [dict create M5 {} M7 {}]
foreach net [$pin_block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[dict exists $north_straps $layer] && [ord::dbu_to_microns [$wire yMax]] > $pin_die_height - 1.0} {
        dict lappend north_straps $layer [list [expr {[ord::dbu_to_microns [$wire xMin]] - 0.1}] \
          [expr {[ord::dbu_to_microns [$wire xMax]] + 0.1}]]
      }
    }
  }
}
proc north_track_free {layer x half_width} {
  foreach span [dict get $::north_straps $layer] {
    lassign $span low high
    if {$x + $half_width > $low && $x - $half_width < $high} {
      return 0
    }
  }
  return 1
}
proc place_north_pins {names start end} {
  set pitch [expr {($end - $start) / [llength $names]}]
  set top [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] - 0.1}]
  set layers {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
  set position 0
  foreach name $names {
    set wanted [expr {$position % 2 == 0 ? "M5" : "M7"}]
    set centre [expr {$start + ($position + 0.5) * $pitch}]
    # the pin's own layer first, then the other, then the nearest free
    # track of its own layer, stepping outwards
    set placed 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      foreach layer [list $wanted [expr {$wanted eq "M5" ? "M7" : "M5"}]] {
        if {$step != 0 && $layer ne $wanted} {
          continue
        }
        lassign [dict get $layers $layer] origin track width
        set x [expr {$origin + (round(($centre - $origin) / $track) + $step) * $track}]
        if {[north_track_free $layer $x [expr {$width / 2.0}]] && ![dict exists $::north_used $layer,$x]} {
          dict set ::north_used $layer,$x 1
          place_pin -pin_name $name -layer $layer -location [list $x $top] \
            -pin_size [list $width 0.2] -force_to_die_boundary
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "pins: no free M5 or M7 track near x $centre um for $name"
    }
    incr position
  }
}
set north_used [dict create]
for {set half 0} {$half < 2} {incr half} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit [expr {256 * $half + 64 * $lane}]} {$bit < 256 * $half + 64 * ($lane + 1)} {incr bit} {
      if {$bit % 8 == 0} {
        lappend names "s_axi_wstrb\[[expr {$bit / 8}]\]"
      }
      lappend names "s_axi_wdata\[$bit\]" "s_axi_rdata\[$bit\]"
    }
    if {$half == 0} {
      set width [expr {($low_end - $west_start) / 4}]
      set start [expr {$west_start + $lane * $width}]
    } else {
      set width [expr {($high_end - $high_start) / 4}]
      set start [expr {$high_end - ($lane + 1) * $width}]
      set names [lreverse $names]
    }
    place_north_pins $names $start [expr {$start + $width}]
  }
}

# Control pins by channel: read address, read data, write address, write
# data and write response
set control {}
foreach pattern {{^s_axi_ar} {^s_axi_r[^d]} {^s_axi_aw} {^s_axi_w[^ds]} {^s_axi_b}} {
  lappend control {*}[lsearch -all -inline -regexp [ports_matching s_axi_*] $pattern]
}
set control_count [llength [lsearch -all -inline -regexp [ports_matching s_axi_*] {^s_axi_(?!(wdata|rdata|wstrb)\[)}]]
if {[llength $control] != $control_count} {
  error "pins: [llength $control] of $control_count linear port control pins matched a channel"
}
place_north_pins $control $low_end $high_start

# Ring, scan, clocks and resets on the west edge beside the band
set band_bottom [ord::dbu_to_microns [[[$pin_block findInst u_bank0] getBBox] yMax]]
set west [concat [ports_matching ring_*] [ports_matching scan_*] [ports_matching core_*]]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$band_bottom + 1.0}] [expr {$pin_die_height - 1.0}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} \
  -exclude [format "top:%.3f-%.3f" $pin_keepout_x $pin_die_width] \
  -exclude [format "right:%.3f-%.3f" $pin_keepout_y $pin_die_height]
