# milkfish_tla global placement, timing-driven, of the band's logic
source flow/common/setup.tcl

# every SDC name must match
tee -variable sdc_log {load_stage power}
if {[regexp -line {^.*(STA-\d+|not found|matches nothing).*$} $sdc_log problem]} {
  error "global_place: the SDC names something that is not in the design: $problem"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use

# The partitions' pins sit high on M5 and their wires to the band run on M6
# and M7, so the estimate uses M6 for signals.
set_wire_rc -signal -layer M6

# Cells first, then the pins next to their logic and the scan stitch, then
# the timing-driven pass
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/top/pins.tcl

# The memory port's slice registers go to the south strip under the pin
# that each one serves, stacked up the strip's rows, before the scan stitch
# and again after the timing-driven pass. Held fixed through that pass, they
# made it diverge (run top_route_7: overflow down to 0.28, then back up to
# 0.6 with the wire length up twentyfold), and a placement region for them
# made it diverge at its first iteration (GPL-0304). The place stage
# legalizes them.
set block [ord::get_db_block]
set strip_bottom [[$block getCoreArea] yMin]
set strip_top [tcl::mathfunc::min [[[$block findInst u_bank2] getBBox] yMin] [[[$block findInst u_bank3] getBBox] yMin]]
set row_height [ord::microns_to_dbu 0.270]
set strip_rows [expr {($strip_top - $strip_bottom) / $row_height}]
set slices {}
foreach inst [$block getInsts] {
  if {[string match "u_memport.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend slices $inst
  }
}
if {![llength $slices]} {
  error "global_place: no registers of the memory port's slices (u_memport)"
}
# The port that a slice register serves, found through its data pins within
# five cells. Clock, scan, supply and wide nets are not followed, since the
# clock's and the scan input's pins are on the west edge (run top_route_7
# took core_clk's pin and stacked every register at the die's west end).
proc port_x_of {inst} {
  set seen [dict create [$inst getName] 1]
  set frontier [list $inst]
  for {set depth 0} {$depth < 5} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
            || [[$iterm getMTerm] getName] in {CLK SE SI}
            || [$net getName] in {core_clk scan_en} || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[string match "m_axi_*" [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
              return $x
            }
          }
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend next [$other getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# A slice register's load select goes with it: the cell that drives its D
# pin, and the cells behind that one which a slice register or a port feeds
# within three cells (buffers and inverters not counted), on nets of at most
# four pins. The band's own cells that drive the payload stay where they
# are, since the crossing belongs between them and the slice. Moved alone,
# the registers left their selects in the band, where the timing-driven pass
# had put them, so that each hold loop crossed the die twice (run
# top_route_7b: -263 ps at placement, ten buffers from out_data_n[250] to
# m_axi_wdata[249]). Synthesis also merges the port's ready into the
# payload's select, an OA21 of the ready and two band nets behind the
# placer's buffers, which the first version of this rule left in the band
# (run top_route_7c: -29.0 ps at placement).
proc fed_by_slice {cell {levels 3}} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]] && [$net getName] ni {core_clk scan_en}} {
      return 1
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      if {[[$driver getMaster] isSequential]} {
        if {[string match "u_memport.*" [$driver getName]]} {
          return 1
        }
      } elseif {[string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
        if {[fed_by_slice $driver $levels]} {
          return 1
        }
      } elseif {$levels > 1 && [fed_by_slice $driver [expr {$levels - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
proc move_input_cone {inst x y} {
  set moved 0
  set frontier [list $inst]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 4 || [llength [$net getBTerms]]} {
          continue
        }
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {![$other isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]
              || [$driver getPlacementStatus] ni {PLACED UNPLACED}} {
            continue
          }
          if {$depth > 0 && ![fed_by_slice $driver]} {
            continue
          }
          $driver setLocation $x $y
          $driver setPlacementStatus PLACED
          incr moved
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $moved
}
proc move_slices {slices strip_bottom strip_rows row_height centre} {
  set stack [dict create]
  set unplaced 0
  set moved_logic 0
  foreach inst $slices {
    set x [port_x_of $inst]
    if {$x eq ""} {
      set x $centre
      incr unplaced
    }
    set column [expr {$x / [ord::microns_to_dbu 2.0]}]
    set level [expr {[dict exists $stack $column] ? [dict get $stack $column] : 0}]
    dict set stack $column [expr {$level + 1}]
    set x [expr {$column * [ord::microns_to_dbu 2.0]}]
    set y [expr {$strip_bottom + ($level % $strip_rows) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_logic [move_input_cone $inst $x $y]
  }
  puts "global_place: [llength $slices] slice registers moved to the strip, $unplaced of them to its centre, with $moved_logic cells of their load selects"
}
set centre [expr {([[[$block findInst u_bank2] getBBox] xMax] + [[[$block findInst u_bank3] getBBox] xMin]) / 2}]
move_slices $slices $strip_bottom $strip_rows $row_height $centre

source flow/top/scan_stitch.tcl

tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "global_place: check_setup is not clean"
}

# Routability-driven as well: the placer inflates cells where its wire
# estimate crowds, which is the band's lowest rows about the centre line
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
move_slices $slices $strip_bottom $strip_rows $row_height $centre

source flow/top/strip_pull.tcl
pull_stranded_passes $strip_top global_place

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db [stage_db global_place]
