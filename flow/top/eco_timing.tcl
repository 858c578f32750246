# milkfish_tla timing repair on the routed and extracted top
#
# Hold and setup are repaired at both corners on the extracted wires, and
# only the nets of new and resized cells are routed again. The cells that
# are kept are locked around the legalization, so that nothing else moves.
#
# ECO_MODE full moves clock pins, then repairs slew, hold and setup. ECO_MODE
# hold repairs slew and hold, and ECO_MODE setup slew, setup and then hold,
# both with the clock nets untouched: on run top_route_9
# the full ECO routed 2,677 nets again, the incremental router put long nets
# and the strip's clock root on M3 to M5 where the first route had them on
# M7, and setup fell from -71.0 to -111.6 ps at SS once extracted
# (runs/top_route_9_eco.rst). Hold delay cells sit on short nets beside the
# registers that they pad.
set full [expr {$::env(ECO_MODE) eq "full"}]
set setup_first [expr {$::env(ECO_MODE) eq "setup"}]
if {!$full && !$setup_first && $::env(ECO_MODE) ne "hold"} {
  error "eco_timing: ECO_MODE is $::env(ECO_MODE), not full, setup or hold"
}
source flow/common/setup.tcl

# Extraction runs in a session of its own. Its wire segmentation stays in
# the database, and on run top_route_9 the ECO's detailed route then read
# 3,866,627 violations after its first iteration, with 12,055 nets broken.
set spef $::env(OUT_DIR)/eco_timing.spef
exec env ECO_SPEF=$spef openroad -no_init -no_splash -exit flow/top/eco_extract.tcl >@ stdout 2>@ stderr

read_db [stage_db $::env(ECO_SOURCE)]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# The SDC counts the port budgets from a register clocked at the mean
# arrival, which it picks when it is read, so the parasitics go in first
# and again after it, as in the final stage. Read before them, on run
# top_route_15, the SDC picked another register and this stage read
# -13.3 ps of hold at FF where the final stage and sign-off read -34.2
# and -34.6 ps on m_axi_awready.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_slack "eco_timing: extracted, before repair,"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
# Incremental routing records what repair changes, for the reroute below.
# Repair's own estimate for the nets that it changes comes from placement:
# with the router's as source, the first hold move stopped on the routed
# database of run top_route_7d (RSZ-0074, "found route to 1 pins, expected
# 3"). The placement estimate is set first and the extracted parasitics are
# read over it, so that every net that repair leaves is timed as extracted.
global_route -start_incremental
# Clock pins moved between nets of the tree, before any repair: registers
# off the tree's inner nets onto leaves (clock slew), and the clock pins of
# gates whose port registers come out late up their own path
# (flow/top/clock_balance.tcl). In run top_route_9, sign-off read 84.6 ps of
# clock slew on two fill queue registers on an inner net, and the AR queue's
# gated entries 68.5 ps after the mean. The nets that change are routed again
# below. The moves come before the estimate and the extracted parasitics
# are read: made after them, repair stopped with EST-0104 (inconsistent
# parasitics state).
set clock_nets {}
source flow/top/clock_balance.tcl
source flow/top/clock_skew.tcl
if {$full} {
  set clock_nets [clock_sinks_to_leaves]
  lappend clock_nets {*}[clock_balance_gates $::env(GATE_WINDOW) $::env(GATE_DISTANCE) [dict merge [clock_port_registers] [clock_far_fill_registers]]]
}
# With ECO_SKEW, in any mode, registers that launch failing setup paths
# and have slack at their inputs move up their own clock path
# (flow/top/clock_skew.tcl). It is off by
# default: on run top_route_12 it moved the two fill queue selects 53 ps
# earlier onto their gate's output net (the fill paths from -45.2 to
# -24.5 ps at SS) and two other registers onto the register tree's inner
# nets clknet_3_4_0 and clknet_3_5_0, whose reroute on the routed database
# left 153 router markers on them and their neighbours and moved the clock of the
# registers below them (hold -20.6 ps at FF on memside_wdata, setup
# -33.6 ps from the W slice's ready). Such moves belong before the route.
if {$::env(ECO_SKEW)} {
  lappend clock_nets {*}[clock_skew_early $::env(SKEW_MARGIN) $::env(SKEW_DISTANCE) [clock_port_registers]]
}
# With ECO_PORT_SKEW, in every mode, the port registers are brought toward
# the mean arrival of all core_clk registers, which the port budgets count
# from: early gated groups and leaves with port registers get delay buffers
# after their driver (GATE_WINDOW, LEAF_WINDOW, LEAF_TARGET,
# PORT_DELAY_MARGIN), and port registers late by more than PORT_SKEW_WINDOW move up
# their own clock path (flow/top/clock_delay.tcl, flow/top/clock_skew.tcl).
# On run top_route_18 sign-off read 71.5 ps of port skew at SS, the write
# buffer's gated entries up to 67.1 ps before the mean and one read walk
# register 71.5 ps after it. Only the gates' clock nets, the new buffers'
# nets and the nets of the moved clock pins are routed again.
if {$::env(ECO_PORT_SKEW)} {
  source flow/top/clock_delay.tcl
  set port_registers [clock_skew_port_registers]
  lappend clock_nets {*}[clock_delay_early_groups $::env(GATE_WINDOW) $::env(LEAF_WINDOW) $::env(LEAF_TARGET) \
    $::env(PORT_DELAY_MARGIN) $::env(PORT_DELAY_BUFFER) $port_registers]
  lappend clock_nets {*}[clock_port_late $::env(PORT_SKEW_WINDOW) $::env(SKEW_DISTANCE) $port_registers]
  set delay_cells [get_cells -quiet port_skew_delay_*]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
}
# With ECO_PORT_EARLY, in every mode, port registers more than
# PORT_EARLY_WINDOW (ps) before the mean move their clock pin to a later
# leaf of their own tree, toward PORT_EARLY_TARGET before it, keeping
# PORT_DELAY_MARGIN of setup slack on their paths (clock_port_early in
# flow/top/clock_skew.tcl). On run top_route_19 the tree stage left the
# reset synchronizer's output register and two R slice skid registers 53
# to 56 ps before the mean at the global route. Only the two nets of each
# moved pin are routed again.
source flow/top/clock_delay.tcl
set port_registers [clock_skew_port_registers]
port_skew_report "eco_timing: port skew, extracted," $port_registers
if {$::env(ECO_PORT_EARLY)} {
  lappend clock_nets {*}[clock_port_early $::env(PORT_EARLY_WINDOW) $::env(PORT_EARLY_TARGET) \
    $::env(PORT_DELAY_MARGIN) $::env(SKEW_DISTANCE) $port_registers]
}
set clock_nets [lsort -unique $clock_nets]

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_slack "eco_timing: after the clock pins moved,"
set_stage_dont_use 1
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# scan_en port buffer
# The place stage's buffer_ports skips an input held by case analysis, so
# on run top_route_15 the scan_en pin drove 22 scan flops and a repair
# buffer directly. Its buffer, the SDC's driving cell, stands inside the
# west edge beside the pin.
set scan_en_net [$block findNet scan_en]
if {[$scan_en_net getITermCount] > 0 && [$block findInst scan_en_port_buffer] eq "NULL"} {
  set pin_box [[$block findBTerm scan_en] getBBox]
  set core_box [$block getCoreArea]
  insert_buffer -buffer_cell $::env(PIN_BUFFER) -net scan_en -buffer_name scan_en_port_buffer \
    -location [list [ord::dbu_to_microns [expr {[$core_box xMin] + [ord::microns_to_dbu 1.0]}]] [ord::dbu_to_microns [$pin_box yMin]]]
  puts "eco_timing: scan_en buffered by scan_en_port_buffer"
}

# Electrical repair first, in both modes. The global route stage repairs
# slew on its own estimate, and the routed wires left 81 pins over the
# limit on run top_route_9 (up to 760 ps at wire21467/A) and 193 on run
# top_route_15 (up to 452 ps on bank_rd_data[700], which a far partition's
# band buffer drives 140 um to the other half of the crossbar). In hold
# mode the clock nets are held, so only data nets get buffers.
if {!$full} {
  set clock_net_list {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_net_list [get_nets -quiet [$net getName]]
    }
  }
  set_dont_touch $clock_net_list
  puts "eco_timing: [llength $clock_net_list] clock nets held"
}
repair_design
report_corner_slack "eco_timing: after electrical repair,"

# Setup ahead of hold in setup mode. Only moves that change a cell's master
# or add a buffer are allowed, because the reroute below takes the nets of
# new and resized cells only: a pin swap or a cloned gate would leave the
# wires of a kept cell on its old pins. On run top_route_17 the hold mode
# left 43 setup misses at SS (-37.6 ps), the fill data into u_bank2 and the
# R buffer's output registers, and an output miss on scan_out[4].
if {$setup_first} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  report_corner_slack "eco_timing: after setup repair,"
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The ECO's own hold margin (ECO_HOLD_MARGIN) is smaller than the flow's:
# on run top_route_11 this extraction read -17.0 ps of hold at FF and
# sign-off -17.2 ps, and on run top_route_12 the flow's margin of 15 ps gave
# 1,090 delay cells for a worst miss of -11.9 ps, whose reroute the
# incremental global route could not fit (GRT-0116).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Buffer removal joins two nets whose routes the incremental router does
# not hold: on run top_route_9 setup repair stopped at its first move with
# GRT-0703 (no segment at a pin position).
if {$full} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "eco_timing: after repair, unchanged wires extracted,"

# Only new and resized cells are legalized. A cell swapped to another
# threshold voltage of the same size keeps its place and its wires, because
# the platform's LEFs of the flavors differ only in their implant layers. On
# run top_route_18 the reroute of such swaps put the crossing net of
# far_u_bank2_fill_data_177__edge on lower layers, and the path through it
# went from +2.3 ps on this stage's estimate to -54.9 ps extracted.
set changed {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    continue
  }
  set old [dict get $masters $name]
  if {$old ne $master} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      lappend changed $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_timing: $swapped cells swapped to another threshold voltage keep their wires"
if {[llength $changed] == 0 && [llength $clock_nets] == 0} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco_timing: repair changed no cell's size, the routed wires are passed on unchanged"
  global_route -end_incremental
  write_db [stage_db eco_timing]
  exit
}
# A site of padding on each side of the new cells, so that none abuts a
# kept cell: on run top_route_12 a kept register beside a new delay cell had
# a pin without access point (DRT-1231).
if {[llength $changed]} {
  set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
}
detailed_placement -max_displacement {200 120}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of those cells lose their wires and are routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
foreach net $clock_nets {
  if {![dict exists $rerouted [$net getName]]} {
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco_timing: [llength $changed] new or resized cells, [llength $clock_nets] clock nets changed, [dict size $rerouted] nets routed again"
set kinds [dict create]
foreach inst $changed {
  dict incr kinds [[$inst getMaster] getName]
}
puts "eco_timing: new or resized cells by master: $kinds"
# The routed database has no room to spare at the band's foot over the
# column channel's mouth: on run top_route_12 the incremental route of
# 2,182 nets stopped there with GRT-0116 (congestion). The detailed route
# below takes what overflow is left.
global_route -end_incremental -allow_congestion

set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_timing_electrical.rpt
# Should a pin still have no access point, its net loses its wires and the
# route runs again, up to three times. The router's Tcl error carries only
# the message code, so the pin is read from the stage's log.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  set attempts 0
  set log_file [file join $::env(OUT_DIR) logs eco_timing.log]
  while {[catch {detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]} {
    incr attempts
    if {$attempts > 3 || ![file exists $log_file]} {
      error $message
    }
    set log [open $log_file]
    set text [read $log]
    close $log
    set freed 0
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
        puts "eco_timing: $pin has no access point, [$net getName] routed again"
      }
    }
    if {!$freed} {
      error $message
    }
  }
}
eco_detailed_route $reports/eco_timing_drc.rpt

# Markers that the route leaves: the signal nets that they name lose their
# wires and are routed again, in up to ECO_CLEAN_ROUNDS rounds. On run
# top_route_18 this stage's ten iterations left 4 markers at the band's
# foot above u_bank1's pins, two of them shorts (bank_wr_credit[1] with
# VDD on M3, far_u_bank3_rd_addr_2__cross with another net on M2) that
# lvs read too. The report names nets as the router prints them, with
# escaped brackets.
proc drc_marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}
proc drc_marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set round 1} {$round <= $::env(ECO_CLEAN_ROUNDS)} {incr round} {
  set report $reports/eco_timing_drc.rpt
  if {![file exists $report]} {
    error "eco_timing: the route wrote no marker report $report"
  }
  set markers [drc_marker_count $report]
  if {$markers == 0} {
    break
  }
  set freed {}
  foreach name [drc_marker_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco_timing: marker net $name not found"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend freed $name
    }
  }
  puts "eco_timing: clean round $round, $markers markers, nets routed again: $freed"
  if {![llength $freed]} {
    break
  }
  eco_detailed_route $report
}
puts "eco_timing: [drc_marker_count $reports/eco_timing_drc.rpt] markers left"
if {![design_is_routed]} {
  error "eco_timing: some nets are not routed"
}

write_db [stage_db eco_timing]
