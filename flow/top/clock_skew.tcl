# milkfish_tla useful skew for registers that launch failing setup paths
#
# A register whose output paths miss setup while its inputs have slack
# moves its clock pin up its own path of clock buffers to an earlier net of
# the same tree, so that it launches earlier. The walk stops at the first
# cell that is not a buffer, so a register behind a clock gate stays behind
# it. No cell is added. On the global route database of run top_route_12
# the two fill queue select registers (u_memside.u_fill.fill_entry), which
# start the worst paths into the far partitions' fill inputs, were clocked
# at 517 ps behind the fill queue's gate, about 50 ps after the band's
# registers, with 626 ps of setup slack at their inputs (placement
# estimate).
#
# Registers at the linear and memory ports stay, since the port budgets
# count from their clock (clock_port_registers in flow/top/clock_balance.tcl).
# MARGIN (ps) is kept at the register's inputs and added to what its
# outputs miss; DISTANCE (um) bounds the new branch. Hold at the register's
# outputs is left to the hold repair that follows. Returns the nets whose
# pins changed.
proc clock_skew_early {margin distance ports} {
  set changed {}
  # The paths are read out first: other timing queries between them free
  # the path ends (a crash in getProperty on this build).
  set starts {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend starts [get_full_name [get_property $path startpoint]] [get_property $path slack]
  }
  # A register's paths start at its output pin.
  set worst [dict create]
  foreach {name slack} $starts {
    set start [get_pins -quiet $name]
    if {$start eq "" || [get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || [string match "ICG*" [get_property $cell ref_name]]} {
      continue
    }
    set clock_name [get_full_name $clock_pin]
    if {![dict exists $worst $clock_name] || $slack < [dict get $worst $clock_name]} {
      dict set worst $clock_name $slack
    }
  }
  puts "clock_skew: [dict size $worst] registers launch failing setup paths"
  set moved 0
  dict for {name out_slack} $worst {
    set clock_pin [get_pins $name]
    set cell [get_cells -of_objects $clock_pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $ports $name]} {
      puts "clock_skew: $cell_name is a port register: stays"
      continue
    }
    set clocks [get_property $clock_pin clocks]
    if {$clocks eq "" || [get_name $clocks] ne "core_clk"} {
      continue
    }
    set in_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set s [get_property $pin slack_max]
      if {$s ne "" && $s < $in_slack} {
        set in_slack $s
      }
    }
    set need [expr {-$out_slack + $margin}]
    set limit [expr {$in_slack - $margin}]
    if {$limit <= 0} {
      puts [format "clock_skew: %s misses %.1f ps at its outputs, %.1f ps of slack at its inputs: stays" \
        $cell_name $out_slack $in_slack]
      continue
    }
    set now [get_property $clock_pin arrival_max_rise]
    set db_cell [sta::sta_to_db_inst $cell]
    # up the register's own path: each buffer's input net, while within reach
    set best ""
    set best_advance 0
    set net [get_nets -of_objects $clock_pin]
    while {1} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver eq ""} {
        break
      }
      set buffer [get_cells -quiet -of_objects $driver]
      if {$buffer eq "" || ![string match "BUF*" [get_property $buffer ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      set upstream [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$upstream eq ""} {
        break
      }
      set upstream_cell [get_cells -quiet -of_objects $upstream]
      lassign [$db_cell getLocation] ax ay
      lassign [[sta::sta_to_db_inst $upstream_cell] getLocation] bx by
      if {[ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]] > $distance} {
        break
      }
      set advance [expr {$now - [get_property $upstream arrival_max_rise]}]
      if {$advance > $limit} {
        break
      }
      set best $net
      set best_advance $advance
      if {$advance >= $need} {
        break
      }
    }
    puts [format "clock_skew: %s misses %.1f ps at its outputs, %.1f ps of slack at its inputs, clock pin at %.1f ps" \
      $cell_name $out_slack $in_slack $now]
    if {$best eq ""} {
      puts "clock_skew:   no earlier net within $distance um and $limit ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old [$iterm getNet]
    set new [sta::sta_to_db_net $best]
    $iterm disconnect
    $iterm connect $new
    lappend changed $old $new
    incr moved
    puts [format "clock_skew:   moved from %s to %s, %.1f ps earlier" [$old getName] [$new getName] $best_advance]
  }
  puts "clock_skew: $moved registers moved"
  return [lsort -unique $changed]
}

# Port registers clocked late against the mean of all core_clk registers.
# Sign-off bounds each port register's clock arrival to 50 ps from that
# mean; in run top_route_11 five R slice skid registers stood 50.5 ps after
# it at SS (u_memport.u_r.skid_data[9] at 511.0 ps, mean 460.5 ps). Each one
# more than WINDOW (ps) after the mean moves up its own buffer path to the
# net that brings it nearest the mean, within DISTANCE (um). Returns the
# nets whose pins changed.
proc clock_port_late {window distance ports} {
  set changed {}
  set arrivals [clock_balance_arrivals]
  set mean [clock_balance_mean $arrivals]
  set moved 0
  set late 0
  dict for {name arrival} $arrivals {
    if {![dict exists $ports $name] || $arrival - $mean <= $window} {
      continue
    }
    incr late
    set clock_pin [get_pins $name]
    set db_cell [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    set best ""
    set best_error [expr {$arrival - $mean}]
    set best_arrival $arrival
    set net [get_nets -of_objects $clock_pin]
    while {1} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver eq ""} {
        break
      }
      set buffer [get_cells -quiet -of_objects $driver]
      if {$buffer eq "" || ![string match "BUF*" [get_property $buffer ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      set upstream [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$upstream eq ""} {
        break
      }
      lassign [$db_cell getLocation] ax ay
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $upstream]] getLocation] bx by
      if {[ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]] > $distance} {
        break
      }
      set up_arrival [get_property $upstream arrival_max_rise]
      set error [expr {abs($up_arrival - $mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $up_arrival
      }
      if {$up_arrival < $mean} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "clock_skew: port register %s at %.1f ps, mean %.1f ps: no earlier net within %s um" \
        $name $arrival $mean $distance]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old [$iterm getNet]
    set new [sta::sta_to_db_net $best]
    # The routed database holds the tree's nets as dont_touch.
    set held [$old isDoNotTouch]
    set new_held [$new isDoNotTouch]
    $old setDoNotTouch 0
    $new setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new
    $old setDoNotTouch $held
    $new setDoNotTouch $new_held
    lappend changed $old $new
    incr moved
    puts [format "clock_skew: port register %s at %.1f ps, mean %.1f ps, moved from %s to %s, driver at %.1f ps" \
      $name $arrival $mean [$old getName] [$new getName] $best_arrival]
  }
  puts "clock_skew: $late port registers over $window ps after the mean, $moved moved"
  return [lsort -unique $changed]
}

# Port registers clocked early against the mean of all core_clk registers,
# that no delay buffer of their group could move. On the tree of run
# top_route_19 the reset synchronizer's output register,
# core_rst_sync_n_reg, stood 52.7 ps before the mean after repair (placement
# estimate): its leaf's paths to output ports had no slack for a delay
# buffer before repair. Two skid registers of the R slice that the tree
# stage had moved up their path, 42 ps late on the placement estimate, read
# 53 ps early at the global route. Each port register more than WINDOW (ps) before the
# mean moves its clock pin to a leaf of its own tree (a net driven by a
# buffer clkbuf_leaf_N_SUFFIX, of the same SUFFIX as its net) within
# DISTANCE (um), the one whose driver's arrival brings it nearest to TARGET
# (ps) before the mean, so long as its setup paths keep MARGIN (ps) of slack
# after the shift. Hold at its inputs is left to the hold repair that
# follows. Returns the nets whose pins changed.
proc clock_port_early {window target margin distance ports} {
  set changed {}
  set arrivals [clock_balance_arrivals]
  set mean [clock_balance_mean $arrivals]
  set early 0
  set moved 0
  set goal [expr {$mean - $target}]
  dict for {name arrival} $arrivals {
    if {![dict exists $ports $name] || $mean - $arrival <= $window} {
      continue
    }
    incr early
    set clock_pin [get_pins $name]
    set cell [get_cells -of_objects $clock_pin]
    set db_cell [sta::sta_to_db_inst $cell]
    set net [get_nets -of_objects $clock_pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    set driver_cell [get_cells -quiet -of_objects $driver]
    # The tree's nets are named clknet_leaf_N_SUFFIX and clknet_L_N__leaf_SUFFIX
    # for the inner ones, to which clock_port_late may have moved the pin.
    if {$driver_cell eq "" || ![regexp {_leaf_(?:[0-9]+_)?(.+)$} [get_full_name $net] -> suffix]} {
      puts [format "clock_skew: port register %s at %.1f ps, mean %.1f ps: not on a net of a tree" $name $arrival $mean]
      continue
    }
    # the pin's own wire delay, carried to the new leaf as an estimate
    set wire [expr {$arrival - [get_property $driver arrival_max_rise]}]
    set paths [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set out_slack 1e9
    if {[llength $paths]} {
      set out_slack [get_property [lindex $paths 0] slack]
    }
    set latest [expr {$arrival + $out_slack - $margin}]
    set best ""
    set best_error [expr {abs($arrival - $goal)}]
    set best_arrival $arrival
    foreach leaf [get_cells -quiet clkbuf_leaf_*_$suffix] {
      if {[get_full_name $leaf] eq [get_full_name $driver_cell]} {
        continue
      }
      if {[clock_balance_distance $db_cell [sta::sta_to_db_inst $leaf]] > $distance} {
        continue
      }
      set out [get_pins [get_full_name $leaf]/Y]
      set estimate [expr {[get_property $out arrival_max_rise] + $wire}]
      if {$estimate > $latest} {
        continue
      }
      set error [expr {abs($estimate - $goal)}]
      if {$error < $best_error} {
        set best [get_nets -of_objects $out]
        set best_error $error
        set best_arrival $estimate
      }
    }
    if {$best eq ""} {
      puts [format "clock_skew: port register %s at %.1f ps, mean %.1f ps, setup slack %.1f ps: no later leaf within %s um" \
        $name $arrival $mean $out_slack $distance]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set old [$iterm getNet]
    set new [sta::sta_to_db_net $best]
    # The routed database holds the tree's nets as dont_touch.
    set held [$old isDoNotTouch]
    set new_held [$new isDoNotTouch]
    $old setDoNotTouch 0
    $new setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new
    $old setDoNotTouch $held
    $new setDoNotTouch $new_held
    lappend changed $old $new
    incr moved
    puts [format "clock_skew: port register %s at %.1f ps, mean %.1f ps, setup slack %.1f ps, moved from %s to %s, about %.1f ps" \
      $name $arrival $mean $out_slack [$old getName] [$new getName] $best_arrival]
  }
  puts "clock_skew: $early port registers over $window ps before the mean, $moved moved"
  return [lsort -unique $changed]
}
