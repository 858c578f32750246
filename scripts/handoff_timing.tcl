# Read-back of a level's hand-off Liberty with its netlist in a fresh OpenSTA session
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set label "$design $corner $mode"
set view $::env(HANDOFF_LIB)
set failures 0

proc fail {reason} {
  puts "FAIL timing $::label: $reason"
  incr ::failures
}

set libraries $::env(HANDOFF_LIBS)
set inputs [list {*}$libraries $view $::env(HANDOFF_NETLIST) $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)]
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {$failures} {
  puts "handoff_check timing $label: FAIL"
  exit 1
}

sta::set_thread_count 4
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_liberty $view
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $design]} {
  fail "$design did not link"
}
puts "read [llength $libraries] cell and macro libraries, $view and $::env(HANDOFF_NETLIST)"

# Fill and tap cells have no Liberty view and no signal pins, so they stay
# black boxes. Any other instance without a cell is unlinked.
set instances 0
set physical 0
set unlinked {}
foreach instance [get_cells *] {
  incr instances
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $instance ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    incr physical
  } else {
    lappend unlinked $master
  }
}
puts "read $instances instances, $physical fill and tap cells, [llength $unlinked] unlinked"
if {[llength $unlinked]} {
  fail "no cell for [join [lrange [lsort -unique $unlinked] 0 9] {, }]"
}

# the view's pins against the netlist's ports
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set pins {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
puts "read [dict size $pins] pins of ${design}_$corner/$design, [dict size $ports] ports of the netlist"

# write_timing_model gives the supply pins as plain inputs without arcs,
# and the netlist has no supply ports.
foreach name {VDD VSS} {
  if {[dict exists $pins $name] && ![dict exists $ports $name]} {
    puts "read $name as an input of the view without arcs"
    dict unset pins $name
  }
}
foreach name [lsort -unique [concat [dict keys $ports] [dict keys $pins]]] {
  if {![dict exists $pins $name] || ![dict exists $ports $name]} {
    fail "$name is a pin of only one of the view and the netlist"
  } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
    fail "$name is [dict get $pins $name] in the view and [dict get $ports $name] in the netlist"
  }
}

read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "read $::env(HANDOFF_SPEF) and $::env(HANDOFF_SDC)"
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
puts [format "handoff_check timing %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

if {$failures} {
  puts "handoff_check timing $label: FAIL"
  exit 1
}
puts "handoff_check timing $label: PASS"
