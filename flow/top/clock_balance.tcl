# milkfish_tla clock pins moved between nets of the built tree
#
# No cell is added. Each procedure returns the nets whose pins changed, so
# that the ECO can route them again.

# clock pins of core_clk registers and macros with their latest arrival
proc clock_balance_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_name [get_property $pin clocks]] ne "core_clk"} {
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

proc clock_balance_mean {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_balance_is_buffer {cell} {
  return [string match "BUF*" [get_property $cell ref_name]]
}

# the sinks below an output pin, through buffers
proc clock_balance_sinks {driver} {
  set sinks {}
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[clock_balance_is_buffer $cell]} {
      lappend sinks {*}[clock_balance_sinks [get_pins [get_full_name $cell]/Y]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc clock_balance_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# The builder hangs some registers on a net that also drives leaf buffers.
# Two fill queue registers on such a net, 45 fF of wire across 120 um, read
# 84.6 ps of clock slew at TT in run top_route_9's sign-off, against 60.
# Each moves to the nearest leaf on the same net.
proc clock_sinks_to_leaves {} {
  set changed {}
  set moved 0
  set clock_pins [all_registers -clock_pins]
  set registers_of [dict create]
  foreach pin $clock_pins {
    dict set registers_of [get_full_name $pin] 1
  }
  foreach net [lsort -unique [get_nets -of_objects $clock_pins]] {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set buffers {}
    set registers {}
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[clock_balance_is_buffer $cell]} {
        lappend buffers $cell
      } elseif {[dict exists $registers_of [get_full_name $load]]} {
        lappend registers $load
      }
    }
    if {![llength $buffers] || ![llength $registers]} {
      continue
    }
    # only buffers of the tree whose own loads are all register clocks
    set leaves {}
    foreach cell $buffers {
      # The builder's dummy loads are buffers with an open output.
      set out [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/Y]]
      if {$out in {"" NULL}} {
        continue
      }
      set out_loads [get_pins -quiet -of_objects $out -filter "direction==input"]
      set all_clocks [llength $out_loads]
      foreach load $out_loads {
        if {![dict exists $registers_of [get_full_name $load]]} {
          set all_clocks 0
          break
        }
      }
      if {$all_clocks} {
        lappend leaves $cell
      }
    }
    if {![llength $leaves]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    foreach load $registers {
      set iterm [sta::sta_to_db_pin $load]
      set inst [$iterm getInst]
      set best ""
      set best_distance 1e9
      foreach leaf $leaves {
        set distance [clock_balance_distance $inst [sta::sta_to_db_inst $leaf]]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set target [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $best]/Y]]]
      $iterm disconnect
      $iterm connect $target
      lappend changed $db_net $target
      incr moved
      puts [format "clock_balance: %s from %s to %s, %.1f um away" \
        [get_full_name $load] [get_full_name $net] [$target getName] $best_distance]
    }
  }
  puts "clock_balance: $moved registers moved from inner tree nets to leaves"
  return [lsort -unique $changed]
}

# Clock pins of the registers at the linear and memory ports: the ends of
# paths from their inputs, and the starts of paths to their outputs.
proc clock_port_registers {} {
  set registers [dict create]
  set inputs [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin lib_pin_name] eq "D"} {
      set clock [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock ne ""} {
        dict set registers [get_full_name $clock] 1
      }
    }
  }
  set outputs [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  return $registers
}

# Clock pins of the registers that launch the far partitions' fill inputs.
# The fill queue's entry selects fan out to every data bit and stand behind
# their own gate: on run top_route_13 they were clocked 65 ps after the mean
# and the paths into u_bank3's fill_data read -43.8 ps at the global route.
proc clock_far_fill_registers {} {
  set registers [dict create]
  set fill_pins [get_pins -quiet {u_bank2/fill_* u_bank3/fill_*} -filter "direction == input"]
  if {![llength $fill_pins]} {
    error "clock_balance: no fill inputs on u_bank2 and u_bank3"
  }
  foreach pin [get_fanin -to $fill_pins -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  return $registers
}

# The builder sets a gate's clock pin at about the registers' insertion
# delay, and the gate and its own tree then come on top: in run
# top_route_9's sign-off the AR queue's gated entries stood 68.5 ps after the
# mean of all registers, against 50 at a port. A late gate's clock pin moves
# up its own path to the net whose driver's arrival brings the group nearest
# to the mean. Only gates with one of the given registers below them move
# (those at the ports and the far partitions' fill launchers): moving every
# late group took the mean 4.7 ps earlier on that run and put the strip's
# registers outside the window instead. WINDOW in ps, DISTANCE in um.
proc clock_balance_gates {window distance ports} {
  set changed {}
  set arrivals [clock_balance_arrivals]
  set mean [clock_balance_mean $arrivals]
  puts [format "clock_balance: mean arrival of %d core_clk clock pins %.1f ps" [dict size $arrivals] $mean]
  foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
    set name [get_full_name $gate]
    set sinks [clock_balance_sinks [get_pins $name/GCLK]]
    set values {}
    foreach sink $sinks {
      set sink_name [get_full_name $sink]
      if {[dict exists $arrivals $sink_name]} {
        lappend values [dict get $arrivals $sink_name]
      }
    }
    set at_port 0
    foreach sink $sinks {
      if {[dict exists $ports [get_full_name $sink]]} {
        set at_port 1
        break
      }
    }
    if {!$at_port || ![llength $values]} {
      continue
    }
    set group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set late [expr {$group - $mean}]
    if {$late <= $window} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set now [get_property $clock_pin arrival_max_rise]
    set goal [expr {$now - $late}]
    set db_gate [sta::sta_to_db_inst $gate]

    # up the gate's own path: each buffer's input net, while within reach
    set best ""
    set best_error [expr {abs($late)}]
    set best_arrival $now
    set net [get_nets -of_objects $clock_pin]
    while {1} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell eq "" || ![clock_balance_is_buffer $cell]} {
        break
      }
      set input [get_pins [get_full_name $cell]/A]
      set net [get_nets -of_objects $input]
      set upstream [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$upstream eq ""} {
        break
      }
      set upstream_cell [get_cells -quiet -of_objects $upstream]
      if {$upstream_cell eq "" || [clock_balance_distance $db_gate [sta::sta_to_db_inst $upstream_cell]] > $distance} {
        break
      }
      set arrival [get_property $upstream arrival_max_rise]
      set error [expr {abs($arrival - $goal)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
      }
      if {$arrival < $goal} {
        break
      }
    }
    puts [format "clock_balance: %s, %d registers %.1f ps after the mean, clock pin at %.1f ps, goal %.1f ps" \
      $name [llength $values] $late $now $goal]
    if {$best eq ""} {
      puts "clock_balance:   no earlier net within $distance um"
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old [$iterm getNet]
    set new [sta::sta_to_db_net $best]
    $iterm disconnect
    $iterm connect $new
    lappend changed $old $new
    puts [format "clock_balance:   moved from %s to %s, driver at %.1f ps" [$old getName] [$new getName] $best_arrival]
  }
  return [lsort -unique $changed]
}
