# milkfish_tla delay buffers in the built tree, for port skew
#
# Used by the timing ECO after flow/top/clock_balance.tcl, whose
# procedures it calls.

# The builder leaves some groups early as well, and the tree stage moves
# only late gates. On run top_route_18 sign-off read the write buffer's five
# gated entries, 2,890 registers at the linear write port, 17 to 52 ps
# before the mean of all core_clk registers on average and 285 of them more
# than the 50 ps that it allows (67.1 ps at most, at SS), and the read
# buffer's pointers 45.4 to 48.9 ps before it on leaves of the register
# tree, so that moving the write buffer alone, which takes the mean about
# 5 ps later, would put the pointers outside.
#
# A group gets buffers after its driver, beside it, one at a time: a gate
# whose registers' mean lies more than GATE_WINDOW (ps) before the mean of
# all core_clk registers gets buffers of type BUFFER until its mean is
# within half a buffer's delay of it; then, on the new mean, a leaf buffer
# whose loads are all register clock pins and whose earliest port register
# lies more than LEAF_WINDOW before it gets buffers of its own type, which
# keep its registers' clock slew, until that register is within LEAF_TARGET
# and half a buffer's delay. Four at most a group. A buffer is added only
# while the group's paths to output ports keep MARGIN (ps) of setup slack
# after it, because the ECO's repair cannot shorten a path into a port's
# budget: on a trial of this ECO on top_route_18's routed database, leaves
# moved whenever their mean lay 25 ps early took the core reset
# synchronizer's paths to m_axi_bready and m_axi_awvalid to -55.2 ps after
# repair. Paths between registers are left to the setup repair that
# follows. The buffer goes between the driver's output and the net that it
# drove, so only that net and the new one are routed again, never a net
# above the driver. The new buffers and nets are named port_skew_delay_N
# and are held as clock nets. Returns the nets whose pins changed.
proc clock_delay_insert {driver_pin master name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $driver_pin]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  # The routed database holds the tree's nets as dont_touch, and the new
  # net is held like them.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  [$buffer findITerm Y] connect $net
  $iterm connect $new_net
  [$buffer findITerm A] connect $new_net
  $net setDoNotTouch $held
  $new_net setDoNotTouch $held
  return [list $net $new_net]
}

# worst setup slack (ps) from the registers of the given clock pins to
# output ports, or none
proc clock_delay_output_slack {clock_pins} {
  set cells [get_cells -of_objects $clock_pins]
  set paths [find_timing_paths -from $cells -to [all_outputs] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# RULE "group": the group's mean arrival against WINDOW, goal the mean.
# RULE "port": its earliest port register against WINDOW, goal TARGET.
proc clock_delay_groups {groups rule window target margin master ports count_name} {
  upvar 1 $count_name count
  set changed {}
  set arrivals [clock_balance_arrivals]
  set mean [clock_balance_mean $arrivals]
  foreach {driver_pin sinks} $groups {
    set values {}
    set port_values {}
    set probe ""
    foreach sink $sinks {
      set sink_name [get_full_name $sink]
      if {[dict exists $arrivals $sink_name]} {
        lappend values [dict get $arrivals $sink_name]
        set probe $sink
        if {[dict exists $ports $sink_name]} {
          lappend port_values [dict get $arrivals $sink_name]
        }
      }
    }
    if {![llength $port_values]} {
      continue
    }
    if {$rule eq "group"} {
      set early [expr {$mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
    } else {
      set early [expr {$mean - [tcl::mathfunc::min {*}$port_values]}]
    }
    if {$early <= $window} {
      continue
    }
    # A leaf's delay buffer is of the leaf buffer's own type, since it
    # takes over the leaf net and its registers' clock slew.
    set driver_db [[sta::sta_to_db_pin $driver_pin] getInst]
    set buffer_master $master
    if {[string match "BUF*" [[$driver_db getMaster] getName]]} {
      set buffer_master [$driver_db getMaster]
    }
    set registers {}
    foreach sink $sinks {
      if {[dict exists $arrivals [get_full_name $sink]]} {
        lappend registers $sink
      }
    }
    set output_slack [clock_delay_output_slack $registers]
    set before [get_property $probe arrival_max_rise]
    set shift 0.0
    set step 20.0
    set added 0
    set why "goal reached"
    while {1} {
      if {$added >= 4} {
        set why "four buffers"
        break
      }
      if {$output_slack - $shift - $step < $margin} {
        set why [format "output slack %.1f ps" [expr {$output_slack - $shift}]]
        break
      }
      lappend changed {*}[clock_delay_insert $driver_pin $buffer_master port_skew_delay_$count]
      incr count
      incr added
      set now [get_property $probe arrival_max_rise]
      set step [expr {$now - $before - $shift}]
      set shift [expr {$now - $before}]
      if {$early - $shift < $target + $step / 2.0} {
        break
      }
    }
    puts [format "clock_balance: %s, %d registers, %s %.1f ps before the mean, %d delay buffers after it, %.1f ps later (%s)" \
      [get_full_name $driver_pin] [llength $values] [expr {$rule eq "group" ? "mean" : "earliest port register"}] $early $added $shift $why]
  }
  return $changed
}

proc clock_delay_early_groups {gate_window leaf_window leaf_target margin buffer ports} {
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "clock_balance: no cell $buffer"
  }
  set count 0
  set groups {}
  foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
    set driver_pin [get_pins [get_full_name $gate]/GCLK]
    lappend groups $driver_pin [clock_balance_sinks $driver_pin]
  }
  set changed [clock_delay_groups $groups group $gate_window 0.0 $margin $master $ports count]
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set groups {}
  foreach net [lsort -unique [get_nets -of_objects [all_registers -clock_pins]]] {
    set driver_pin [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver_pin eq "" || ![clock_balance_is_buffer [get_cells -of_objects $driver_pin]]} {
      continue
    }
    set loads {}
    set leaf 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[dict exists $registers [get_full_name $load]]} {
        lappend loads $load
        continue
      }
      # The builder's dummy loads (clkload*, inverters or buffers) have an
      # open output.
      set open 1
      foreach out [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        if {[get_nets -quiet -of_objects $out] ni {"" NULL}} {
          set open 0
        }
      }
      if {$open} {
        continue
      }
      set leaf 0
      break
    }
    if {$leaf} {
      lappend groups $driver_pin $loads
    }
  }
  lappend changed {*}[clock_delay_groups $groups port $leaf_window $leaf_target $margin $master $ports count]
  puts "clock_balance: $count delay buffers after early groups"
  return [lsort -unique $changed]
}

# Clock pins of the registers on core_clk port paths: those of
# clock_port_registers at the linear and memory ports, and the scan chains'
# first and last registers, whose scan_in and scan_out paths sign-off counts
# as port paths too. On run top_route_18 the latest port register,
# u_front.u_read_ctx.u_walk.gen_id[5] (71.5 ps after the mean at SS), ends a
# scan chain.
proc clock_skew_port_registers {} {
  set registers [clock_port_registers]
  foreach pin [get_fanout -from [get_ports scan_in*] -flat -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    # The partitions' scan inputs end their own chains.
    if {$cell ne "" && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set clock [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock ne ""} {
        dict set registers [get_full_name $clock] 1
      }
    }
  }
  foreach pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {
    if {![get_property $pin is_port] && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  return $registers
}

# the port register furthest from the mean arrival of all core_clk
# registers, on the parasitics last estimated; LABEL starts the line
proc port_skew_report {label port_registers} {
  set arrivals [clock_balance_arrivals]
  set mean [clock_balance_mean $arrivals]
  set worst 0.0
  set worst_name ""
  set over 0
  dict for {name arrival} $arrivals {
    if {![dict exists $port_registers $name]} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > 50.0} {
      incr over
    }
  }
  puts [format "%s %d port registers, mean arrival %.1f ps, worst %s %+.1f ps, %d over 50 ps" \
    $label [dict size $port_registers] $mean $worst_name $worst $over]
}
