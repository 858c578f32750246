# Libraries, threads and parasitics shared by every OpenROAD stage
set_thread_count $::env(THREADS)

if {[info exists read_lefs] && $read_lefs} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# The kit's Liberty puts timing groups on some output pins
suppress_message STA 1212

# Standard cells come first, so the session works in ps and fF. Stages after
# the clock tree load the fast corner beside the slow one.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc stage_db {name} {
  return [file join $::env(OUT_DIR) $name.odb]
}

proc load_stage {name} {
  read_db [stage_db $name]
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# After the tree the SDC counts port budgets from the registers' mean clock
# arrival, so it is read once the wires have an estimate. The estimate is
# made again after it, because the SDC's loads come later.
proc load_clocked_stage {name parasitics} {
  read_db [stage_db $name]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics $parasitics
}

# The SDC of a timing view, without its driving cells. write_timing_model
# would count the clock's driving cell into every arc, and the level above
# drives the pins itself.
proc write_view_sdc {source target} {
  set input [open $source]
  set output [open $target w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}

# SLVT is kept for timing repair after the clock tree
proc set_stage_dont_use {{allow_slvt 0}} {
  foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
  if {!$allow_slvt} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
}

# worst setup and hold slack and setup TNS at each corner, in ps
proc report_corner_slack {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# Global route with CUGR. The stage fails when the router's overflow is
# above the limit that the level sets.
proc route_with_cugr {label} {
  tee -variable route_log {global_route -use_cugr -allow_congestion -verbose}
  if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} {
    error "$label: no overflow figure in the router's report"
  }
  regexp {Bottleneck:\s+(\([^)]*\))} $route_log -> bottleneck
  puts "$label: total wire overflow $overflow, bottleneck $bottleneck"
  if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "$label: overflow $overflow is above $::env(ROUTE_OVERFLOW_LIMIT)"
  }
}
