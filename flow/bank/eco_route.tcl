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

# The whole-block check loads the design into the router, which then keeps
# it, so obstructions made after it are not seen by the reroute. With
# ECO_SCOPE=marked it runs only after the reroute.
set scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "sram"}]
set nets [expr {$scope eq "marked" ? {} : [marker_nets before]}]

# With ECO_SCOPE=marked the nets are those of the detailed router's own last
# report, which sign-off's routing check follows. Each marker gets an
# obstruction 0.1 um larger all round, on its layer and the routing layer
# above, for this reroute only. With the marker's layer alone blocked, the
# router took the same place again (run bank_route_6): an M2 jog to an M3
# track beside an SRAM's edge, whose M2 end lies 13 nm from the SRAM.
if {$scope ni {sram marked}} {
  error "eco_route: ECO_SCOPE must be sram or marked, not $scope"
}
set marker_blocks {}
if {$scope eq "marked"} {
  set file [open $reports/route_drc.rpt]
  set text [read $file]
  close $file
  set nets {}
  foreach {match names x1 y1 x2 y2 layer} [regexp -all -inline -- \
      {srcs:([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $text] {
    foreach name [regexp -all -inline -- {net:\S+} $names] {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        error "eco_route: no net [string range $name 4 end] in the database"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
    set grow 0.1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set above [[ord::get_db_tech] findRoutingLayer [expr {[$tech_layer getRoutingLevel] + 1}]]
    foreach blocked [list $tech_layer $above] {
      lappend marker_blocks [odb::dbObstruction_create $block $blocked \
        [ord::microns_to_dbu [expr {$x1 - $grow}]] [ord::microns_to_dbu [expr {$y1 - $grow}]] \
        [ord::microns_to_dbu [expr {$x2 + $grow}]] [ord::microns_to_dbu [expr {$y2 + $grow}]]]
    }
  }
  puts "eco_route: [expr {[llength $marker_blocks] / 2}] markers of the detailed route on [llength [lsort -unique $nets]] signal nets"
}

# A route that left no marker is passed on as it stands, and the whole-block
# check below still reads it.
set nets [lsort -unique $nets]
if {![llength $nets] && $scope eq "marked"} {
  puts "eco_route: no net to reroute, the routed database is passed on unchanged"
  set keepouts {}
  set marker_blocks {}
} else {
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

  # With ECO_SCOPE=sram every SRAM net goes as well. With only the marked
  # nets free, the router still ended at 95 markers in channels that the other
  # SRAM nets kept filled, and freeing all of them lets it share the channel
  # tracks out again. ECO_SCOPE=marked serves a route that ends with a few
  # markers.
  foreach inst [expr {$scope eq "sram" ? [$block getInsts] : {}}] {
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
      detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1 \
      -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]} message]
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
}

foreach keepout [concat $keepouts $marker_blocks] {
  odb::dbObstruction_destroy $keepout
}
set nets [marker_nets after]

check_antennas -report_file $reports/eco_route_antenna.rpt
if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}

write_db [stage_db eco_route]
