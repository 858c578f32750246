# milkfish_bank reroute of the nets that detailed routing left with markers
source flow/common/setup.tcl
read_db [stage_db routed]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# markers of the whole block and the signal nets that they name
proc marker_nets {label} {
  set block [ord::get_db_block]
  set report $::env(OUT_DIR)/reports/eco_route_$label.rpt
  drt::check_drc -output_file $report -marker_name $label
  set category [$block findMarkerCategory $label]
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category

  set file [open $report]
  set names [lsort -unique [regexp -all -inline -- {net:\S+} [read $file]]]
  close $file
  set nets {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  puts "eco_route: $label: $count markers on [llength $nets] signal nets"
  return $nets
}

set nets [marker_nets before]

# V4 kept out of the SRAM outlines
# Every V4 inside an outline puts M4 into the macro's obstruction and onto its
# supply rails, so with the cut blocked the router has to leave M5 in the
# channel and reach the pin on M4 from there. The blockage holds for this
# reroute only and is removed before the database is written.
set v4 [[ord::get_db_tech] findLayer V4]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $v4 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every SRAM net goes as well
# With only the marked nets free, the router still ended at 95 markers in
# channels that the other SRAM nets kept filled. Freeing all of them lets it
# share the channel tracks out again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
}
set nets [lsort -unique $nets]
puts "eco_route: [llength $nets] nets to reroute"

# Destroy their wires and route them again on their own guides, with every
# other net kept
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router can stop with DRT-1231 on a pin of a net that was not touched.
# Its wire is destroyed too and the route started again.
foreach attempt {1 2 3} {
  set failed [catch {tee -file $reports/eco_route_detail.log [list \
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1]} message]
  if {!$failed} {
    break
  }
  set file [open $reports/eco_route_detail.log]
  set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not} [read $file]]
  close $file
  if {$message ne "DRT-1231" || $attempt == 3} {
    error "eco_route: $message"
  }
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco_route: no access point on $pin, [$net getName] rerouted too"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
set nets [marker_nets after]

check_antennas -report_file $reports/eco_route_antenna.rpt
if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}

write_db [stage_db eco_route]
